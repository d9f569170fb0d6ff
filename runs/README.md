# Run records

Each record covers one run that decided something, failed ones too, with the
figures read from the tools' reports and the fix that followed. Databases,
logs and netlists stay under `build/`, outside the repository.

| record | run | outcome |
|---|---|---|
| `vu-ci.md` | reduced vu through global placement and `signoff run --early` | passes; two planted constraint faults caught |
| `vu-clock.md` | stock runs at 600, 1100 and 1150 ps that set the core clock | 1150 ps, routed WNS -113.8 ps (-9.9% of the period), TNS -4.28 ns |
| `vu-start.md` | the frozen start | digest and start figures |
| `sdp-vu-1.md` | sdp on the frozen full vu start | one array tried and undone (WNS -161 to -730 ps), cause traced |
| `sdp-vu-2.md` | second attempt of sdp on the full vu | best trial -291 ps, latest -370 ps against the -161 ps start, still undone |

`vu-probe-1150.png` is the flow's own final placement picture of the routed
default-configuration run at 1150 ps (`build/vu/runs/probe`), scaled down.
