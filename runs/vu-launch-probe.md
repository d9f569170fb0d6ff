# vu: launch registers gathered at their capture registers (clock probe)

The clock paths of the baseline (`vu-clock-paths.md`) show that half of its
TNS is clock skew, mostly on paths whose operand (launch) and product
(capture) registers hang on different top-level branches of the clock tree.
This probe asks whether placement can buy that back: `make vu-launch-F`
(`flow/vu/launch_probe.tcl`) takes the frozen start (`66601c69...438c`),
finds for each product datapath of the `vu-tool-sdp` plan (14 to 21) its
capture registers (its own) and its launch registers (registers outside it
whose loads in the plan's datapaths lie in it for 90% or more), moves the
launch registers to the capture registers' median centre with their spread
scaled by F, and leaves legalization to the flow. The baseline's
downstream flow (default configuration, no guard, `NUM_CORES=3`) and the
judge follow. Placement figures are func slow corner with placement
parasitics and ideal clocks; "after the post-tree repair" is the final
`EnTNS` of the flow's `repair_timing` in `4_1_cts.log`.

## First run: launch registers missed

The first version counted every load of a register, and global placement's
buffers and partial-product gates that extraction leaves out of the
datapath hold up to half the loads of an operand register. So it found only
10 to 34 of the 44 launch registers of each lane (159 in all) and moved
those. Its 318 nets grew from 6,753.2 to 11,525.7 um and placement TNS from
-8,599.9 to -9,245.8 ps. After the tree the operand registers still hung
on other top-level branches than the product registers in most lanes; the
post-tree repair ended at TNS -3,141.8 ps against the baseline's -3,360.4
ps, inside the scatter (`vu-spread.md`: -2,912.3 to -3,162.8 ps at that
point). The run was stopped there, and the criterion now counts only loads
that lie in some datapath of the plan, which finds all 44 launch registers
of every lane.
