# vu: second frozen start

The second start is `build/vu2/start/results/asap7/vu/base/3_3_place_gp.odb`,
built by `make vu-start` from the RTL of commit c88edfd and the same flow
files as the first start (unchanged since commit 1d5e55e), with the core clock
at 1150 ps and the host clock at 1500 ps. Its SHA-256 digest is written to
`build/vu2/start/start.sha256` at every build.

```
f94169c0e507aff41121e3296f4c2805bdcee3cb1d38422755e33faf732d9b4d  3_3_place_gp.odb
```

The RTL change is in the host port only: the host side now sees a core reset
asserted asynchronously, through a reset synchronizer of its own and the flag
`u_host.core_released` (`doc/vu.rst`, Core reset seen from the host). The
first start's records (`vu-start.md`, `vu-baseline.md`) stay as history.

| figure | first start | second start | read from |
|---|---|---|---|
| synthesized cells | 44,850 | 44,915 | `synth_stat.txt` |
| logic cells at the start | 49,995 | 50,631 | `figures.txt` |
| cell area at the start, um2 | 5,955.0 | 5,986.7 | `figures.txt` |
| core, um2 | 14,867 | 14,867 | `2_1_floorplan.log` |
| utilization at the floorplan | 65.3% | 65.2% | `2_1_floorplan.log` |
| utilization at the start | 69.3% | 69.5% | `figures.txt` |

Estimated slack of the start, with placement parasitics and ideal clocks, one
session for each mode and corner (`build/vu2/start/figures.txt`):

| scene | setup WNS, ps | setup TNS, ps | hold WNS, ps |
|---|---|---|---|
| func, slow | -259.1 | -28,287.7 | 47.3 |
| func, fast | 418.9 | 0 | 15.7 |
| hostclk, slow | 90.9 | 0 | 47.3 |
| hostclk, fast | 632.5 | 0 | 15.7 |

The second start is placed much worse than the first in the func mode
(WNS -259.1 against -161.0 ps, TNS -28.3 against -13.3 ns), although the
netlists differ only in the host port and in mapping. In a `report_checks`
session of each start with the same parasitics, the worst product-register
endpoints of the core clock are in lane 0 at -243.7 ps
(`g_lane[0].u_lane.product[39]`), against -142.6 ps in lane 1 at the first
start, so global placement of one multiplier came out differently. Whether the routed default run still lies
within 5 to 10% of the period below zero is checked by the baseline runs
(`vu-baseline-2.md`); the clock is changed only if it does not.

Synthesis, the floorplan and global placement took 19 minutes on a loaded
machine.
