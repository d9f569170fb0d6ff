# Run records

Each record covers one run that decided something, failed ones too, with the
figures read from the tools' reports and the fix that followed. Databases,
logs and netlists stay under `build/`, outside the repository.

| record | run | outcome |
|---|---|---|
| `vu-ci.md` | reduced vu through global placement and `signoff run --early` | passes; two planted constraint faults caught |
| `sdp-vu-1.md` | sdp on the frozen full vu start | one array tried and undone (WNS -161 to -730 ps), cause traced |
