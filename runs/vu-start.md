# vu: frozen start

The start is `build/vu/start/results/asap7/vu/base/3_3_place_gp.odb`, built by
`make vu-start` from the RTL of commit 979e66f and the flow files of commit
1d5e55e, with the core clock at 1150 ps and the host clock at 1500 ps. Its
SHA-256 digest is written to `build/vu/start/start.sha256` at every build.

```
26c7569fe3a2fe3160a9701a4a46371aa4d4581b531dd06011876db5218bdb0a  3_3_place_gp.odb
```

The start was built twice, in `build/vu/probe-start` and in `build/vu/start`,
from empty folders, with the same digest. A stage is built again only when
the digest of its inputs changes.

| figure | value | read from |
|---|---|---|
| synthesized cells | 44,850, of which 12 SRAMs (fakeram7_256x32) | `synth_stat.txt` |
| logic cells at the start | 49,995, taps and endcaps aside | `figures.txt` |
| cell area at the start | 5,955.0 um2 | `figures.txt` |
| core | 122.1 by 121.8 um, 14,867 um2 | `2_1_floorplan.log` |
| utilization at the floorplan | 65.3% (cells and SRAMs over the core) | `2_1_floorplan.log` |
| utilization at the start | 69.3%, taps and endcaps included | `figures.txt` |

Estimated slack of the start, with placement parasitics and ideal clocks, in
one session for each mode and corner (`make vu-start` writes
`build/vu/start/figures.txt`):

| scene | setup WNS, ps | setup TNS, ps | hold WNS, ps |
|---|---|---|---|
| func, slow | -161.0 | -13,322.9 | 29.1 |
| func, fast | 459.3 | 0 | 8.1 |
| hostclk, slow | 173.3 | 0 | 29.1 |
| hostclk, fast | 673.6 | 0 | 8.1 |

The synthesized count meets the aim of about 45,000 cells. Synthesis, the
floorplan (whose timing repair alone took 7 minutes) and global placement
took 19 minutes on a shared machine.
