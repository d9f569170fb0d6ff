# vu: baseline and noise

Four repair configurations of the stock downstream flow were run from the
frozen start (`26c7569f...bdb0a`), each routed and judged by `make vu-judge`.
They differ only in the settings of `flow/vu/repair/`.

| configuration | settings | func slow WNS, ps | func slow TNS, ps | failing endpoints | cell area, um2 | wire, um |
|---|---|---|---|---|---|---|
| default (`build/vu/runs/probe`) | stock, no margin | -113.76 | -4,284.2 | 91 | 6,158.3 | 201,190 |
| margin | `SETUP_SLACK_MARGIN = 30` | -113.61 | -4,487.6 | 110 | 6,180.2 | 201,843 |
| treeonly | `SKIP_INCREMENTAL_REPAIR = 1` | -127.63 | -4,754.0 | 117 | 6,138.7 | 200,680 |
| drive | `SLEW_MARGIN = 20`, `CAP_MARGIN = 20` | -113.76 | -4,284.2 | 91 | 6,158.3 | 201,190 |

Every run has no DRC violation, no global-route overflow, no hold, slew or
capacitance violation in any scene, hostclk setup met, and equivalence proved
by sign-off. Every run also fails sign-off's clock slew check at the typical
corner (64.4 to 64.6 ps on the stock BUFx12 leaves, against 60 ps), as
`vu-clock.md` describes for the default run.

The drive configuration made no change. Its `repair_design` ran with 20%
margins after placement and after global routing and repaired no net in
either (`final | +0.0% | 0 | 0 | 0 | 0`), and its databases from detailed
routing on are byte for byte those of the default run. Only
`5_1_grt.odb` differs in its digest, with the same cells. The three
configurations that differ are default, margin and treeonly.

The baseline is the default configuration, the best by slow-corner TNS. The
margin configuration has a WNS 0.15 ps better, so the tool's WNS bar is read
against both. The TNS bar is then a func slow-corner TNS of -2,856.1 ps or
better (two thirds of -4,284.2 ps).

Of the baseline's 91 failing func slow-corner endpoints, 76 are product
register bits (-4,123.2 ps, 96% of the TNS) and 15 accumulator bits
(-161.0 ps). These were listed in a separate OpenSTA session on `6_final.odb`
with its SPEF, the committed func SDC and propagated clocks, which read the
same WNS and TNS as the judge. The multiplier of each lane is therefore where
the bar has to be won.

## Noise

The unedited rerun of the default configuration (`build/vu/runs/rerun`)
reproduced every digest of the default run, from `3_3_place_gp.odb` to
`6_final.odb`, `6_final.def` and `6_final.v`, so its figures are equal and the
noise of a rerun is zero:

```
$ diff build/vu/runs/probe/digests.sha256 build/vu/runs/rerun/digests.sha256
$
```

The second noise run, sdp with nothing selected through the same flow, is in
`sdp-vu-routed.md`.

![margin](vu-margin.png) ![treeonly](vu-treeonly.png)

The pictures are the flow's own final placement pictures of the margin and
treeonly runs, scaled down. The default run's picture is `vu-probe-1150.png`.
