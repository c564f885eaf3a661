# Source image of the shell site lock

The lock of commit 4a50181 was written from a Fast placement that was never routed, and six of the eight locked seed runs then failed on two arcs into locked shell flip-flops at the right edge (runs/pnr-4a50181). These runs produced a new source image: each placed the linked netlist of the RTL of commit 1d2c34c without a lock, with the lane blocks bound to their slots, the shell left to the heap placer next to its pins (`--no-shell-region`), and routed the result. They were started with

    python3 flow/pnr.py --variant VARIANT --seed SEED --root . --out build/pnr/locksrc-VARIANT-sSEED --lock none --no-shell-region --placer heap --allow-fail

The figures below come from images that miss timing and are exploratory.

| Image | Placer | core (90) | PCLK (96) | usb (100) | HyperRAM SCLK (50) | ctrl (50) | router2 iterations | wall time |
|---|---|---|---|---|---|---|---|---|
| Range, seed 1 | heap | 79.8 | 84.0 | 124.0 | 126.1 | 70.3 | 58 | 32 min |
| Fast, seed 1 | heap | 75.2 | 92.3 | 107.6 | 117.8 | 69.8 | 79 | 37 min |
| Fast, seed 2 | heap | 74.7 | 93.0 | 121.9 | 113.2 | 73.0 | 62 | about 35 min |
| Fast, seed 1 | static, shell strips, lanes free | no figure | | | | | | stopped after 37 min |

Clock figures are in MHz. This is the first routed Range image since commit 4dd2b3e. It routed with the heap placer and the lane slots, where the static placer had not converged (runs/pnr-c884bb4) and router2 had diverged (runs/pnr-ca25b31).

The static run was meant to put the shell back into its strips. It reached strict legalisation of 75,851 cells after 10 minutes and printed nothing more in the following 27 minutes, as in the earlier trials (doc/floorplan.rst), so it was stopped.

In every routed image the worst core path was the core reset: it runs from the shell's reset flip-flop through one inverter into the LSR inputs of the streamer's lane vectors, which sit next to their lanes across the die.

```
Range seed 1  12.52 ns, 11.66 ns routing: u_shell.core_rst_n -> u_core.core_rst_n_LUT4_D -> u_core.u_refstream.r_recip LSR (3,15)
Fast seed 1   13.29 ns, 12.43 ns routing: u_shell.core_rst_n -> u_core.core_rst_n_LUT4_D -> u_core.u_refstream.r_sum LSR (31,14)
```

Commits 604c8cd and 2cc5212 give each core unit its own reset register and take the reset off the lane vectors.

## Decision

`constraints/shell_sites.txt` is now written from the routed Range image of seed 1, because Range is the variant that failed with the old lock. In that image every net routed. The shell sits next to its pins, with 4,955 of the shell's slice cells in columns 110 to 124 and 185 in columns 0 to 9. The `shell-lock` target of the Makefile reproduces this run on the present netlist. The Fast images were not used for the lock.

Not checked here: whether Fast routes with a lock taken from a Range image. That is tested by the locked seed runs that follow. The picture is placement_range_seed1.png (shell red, lanes blue, lane slots grey).

## Second source image, after the constant flip-flop fix

The locked seed runs with the first new lock failed in the router on a flip-flop whose constant the packer had left on DI (runs/pnr-2cc5212). Commit 2cc5212 plus the HyperRAM controller and FIFO request edits changed the shell, so the source run was repeated on that netlist (the capture change of 2cc5212 included, the output, scene and peak changes not yet), with Range on seeds 1 and 2 and Fast on seed 1:

| Image | core (90) | PCLK (96) | usb (100) | HyperRAM SCLK (50) | ctrl (50) | router2 iterations | wall time |
|---|---|---|---|---|---|---|---|
| Range, seed 1 | 78.9 | 83.0 | 120.8 | 119.6 | 75.5 | 84 | 25.5 min |
| Range, seed 2 | 87.5 | 80.7 | 111.0 | 129.1 | 79.9 | 57 | 28.5 min |
| Fast, seed 1 | 84.9 | 76.4 | 114.9 | 126.6 | 69.1 | 45 | 27.6 min |

The reset path is gone from these images. Their worst core paths are in the scene provider: its store read control (Range seed 1, 12.41 ns, 10.76 ns routing) and the push that enables the lane vectors across the die (Fast seed 1, `u_scene.lane_push_q` from (101,39) to (36,92), 11.39 ns of routing alone). The worst PCLK path runs from the sensor input register at the left edge to the capture logic near the right edge (5.4 ns of routing on the first hop).

`constraints/shell_sites.txt` is now written from the Range image of seed 1, the first to finish. The picture is placement_range_seed1_2cc5212.png.
