# First locked seed runs of Fast at 120 positions

Fast with 38 lanes (commit 46bb839, with `flow/floorplan.py` of that commit) was placed and routed on seeds 1 to 4 with the shell lock of release 1.0, by `make pnr` on a machine that also ran the four Range seeds, the full-length runs and top-level simulations. The lane floorplan took N/3 rounded up to an even number of column pairs, which for 38 lanes is 14 pairs in the top and middle bands and 10 lanes in the bottom band. The upper slots were 6 to 9 columns wide.

All four runs placed, and none routed. router2 brought the overused wires from about 80,000 to about 250 in 26 iterations and then stalled, and the count rose again. The runs were stopped after 103 to 368 iterations, about 35 minutes after routing began.

| Seed | Router iterations | Fewest overused wires | Overused wires at the stop |
|---|---|---|---|
| 1 | 132 | 142 | 2,277 |
| 2 | 103 | 176 | 2,891 |
| 3 | 368 | 9 | 1,597 |
| 4 | 127 | 127 | 1,756 |

```
Info:     iter=26 wires=1267843 overused=250 overuse=251 archfail=NA      (seed 1)
Info:     iter=176 wires=1272162 overused=19 overuse=19 archfail=NA       (seed 3)
Info:     iter=368 wires=1290301 overused=1597 overuse=1605 archfail=NA   (seed 3, stopped)
```

The congestion maps that router2 writes in each run put 96% to 98% of the overuse in columns 104 to 124 and rows 2 to 50, with the peak around column 115 to 122 and rows 19 to 25 (congestion_fast_seed3.png, drawn by `flow/congestion_picture.py` from the last map of seed 3, with the lane slots outlined). That is where the shell sits next to the HyperRAM pins and where the right-hand upper slots (lanes 34 to 37) end. The most congested nets belong to the streamer's row buffers (`pixel_victim`, `sum_victim`), the HyperRAM controller and loader, and the laser logic of the shell. Range, whose upper bands hold 12 pairs, routed on seed 1 in the same batch, and so did Fast at 112 positions with 12 pairs in release 1.0.

## Fix

The floorplan now takes the fewest even number of pairs that leaves the bottom band at most two slots more than an upper band. For 34 and 36 lanes that is the same 12 pairs as before, and for 38 lanes it gives 12 pairs and 14 bottom slots, so the upper bands of Fast are those of Range and the two extra lanes go to the bottom band, away from the HyperRAM corner. The four Fast seeds were placed again with that floorplan (runs of the release record).

Not checked: whether more router iterations would have converged, and any other floorplan.
