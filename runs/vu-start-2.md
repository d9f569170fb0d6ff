# vu: second frozen start

The frozen second start is `build/vu3/start/results/asap7/vu/base/3_3_place_gp.odb`,
built by `make vu-start` with the core clock at 1250 ps and the host clock at
1500 ps, from the RTL of commit c88edfd. It was first built at 1150 ps; the
clock moved because that build's default run was expected well outside the
WNS window (`vu-clock-2.md`). The 1250 ps start is frozen:

```
66601c6970fc12bf806e4df5fd505b5a5c7e8caf7853216ef72834ecac58438c  3_3_place_gp.odb
```

| figure | 1250 ps start (frozen) | read from |
|---|---|---|
| logic cells at the start | 49,326 | `figures.txt` |
| cell area at the start, um2 | 5,884.6 | `figures.txt` |
| utilization at the start | 68.8% | `figures.txt` |

| scene (1250 ps) | setup WNS, ps | setup TNS, ps | hold WNS, ps |
|---|---|---|---|
| func, slow | -137.3 | -8,599.9 | 41.5 |
| func, fast | 514.0 | 0 | 12.8 |
| hostclk, slow | 112.7 | 0 | 41.5 |
| hostclk, fast | 685.0 | 0 | 12.8 |

Synthesis, floorplan and global placement of both builds took 36 minutes
side by side. The rest of this record describes the first build at 1150 ps,
which stays in `build/vu2` as history.

## First build, at 1150 ps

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
