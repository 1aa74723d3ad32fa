# Carbon-TXE

Carbon-TXE is the speculative-prefetch transmit engine of a 4 x 100 GbE
coherent-attach NIC. It reads the 64-byte lines of transmit descriptors over the
coherent link before the scheduler commits them, keeps them coherent against
snoop invalidates with a version table, and streams committed frames in
descriptor order to four MACs. It is built in ASAP7 at a 1.0 GHz core clock as
one shared top (`carbon_txe`, with eight 256x256 payload SRAMs and eight
128x64 version-table register files) and one hardened port partition
(`txe_port`) placed four times.

![carbon_txe after placement, run P2: version-table banks in the spine between the payload rows, four partitions in the east column](runs/carbon_txe_place.png)

The design is not signed off. It is placed at both levels, not yet routed.

## Targets and results

Placement figures come from run P2 (flow scripts of commit 62bb362, RTL of
commit 4b669ed) and bench figures from commit 26c7883. Run names refer to
`runs/index.rst` and its records. Nothing below is a sign-off figure: no level
is routed, and timing is before the clock tree.

| target | specification | measured | run |
|---|---|---|---|
| core_clk setup at SS, placed, before the tree | 1.0 GHz | +36.3 ps partition, +12.5 ps top | P2 |
| port clock setup at SS, placed | 781.25 MHz | +246.3 ps partition, +270.0 ps top | P2 |
| ring_clk setup at SS, placed | 200 MHz | +442.1 ps | P2 |
| hold at SS and FF | closed | not judged before the clock tree | |
| fill rate | one fill a core cycle | 100% | workload, B3 |
| snoop rate | one invalidate a core cycle | 100% | workload, B3 |
| port rate, minimum of four ports | 128 bits a port cycle | 98% (locked goal 100, open) | workload, B3 |
| fill to FIFO | 10 core cycles | 10 cycles to the first FIFO word; the combined fill-to-MAC bound holds with 560 ps margin | latency, B3 |
| FIFO to pins | 8 port cycles | 6 to 7 on an idle port; more under load (open) | latency, B3 |
| SLVT share | at most 35% | 0.1% of cells at synthesis, after placement not counted | P2 |
| starting utilization | top 52%, partitions 58% | top 41.4% (open), partition 58.0% | P2 |
| outline | about 1.25:1 | 429.9 x 358.6 um, 1.20:1 | P2 |
| channels between partitions | at most 12 um | 8.64 um | P2 |
| layers | partitions M1-M5, top M1-M7 | set in the flow, checked on the placed partition | P2, CI |
| static IR drop | 2% top, 1% partition | 1.87% and 0.15%, estimates at SS with default activity | P2 |
| insertion delay, skew, scheduled offsets | 590/350 ps, 100/80 ps, 15 ps | no clock tree yet | |
| hold buffers | under 10% of cell area | no clock tree yet | |
| cells | about 24,000 a partition, 19,000 top | 61,382 a partition, 41,160 top | P2 |
| mutants | 85% of 30, 70% of 20 | 27 of 30, 16 of 20 | B3 |

## Build and test

The project needs the installed tools `signoff` (the sign-off command, which
judges every level), `yosys` (with `read_slang`), `verilator`, `openroad`,
`sta`, `klayout` and `rumur`, and the ASAP7 platform of the OpenROAD flow under
`$FLOW_HOME`. `build/` is a scratch folder; every result is rebuilt from the
committed files.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off lock, design and bench groups at the top, the partition through global placement with its constraint, macro and supply checks, the early sign-off of both levels, and the floorplan target check |
| `make bench` | sign-off lock, design and bench groups (twelve bench runs) |
| `make model` | the two Murphi protocol models (rumur), outside CI |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make place-txe_port`, `make place-carbon_txe` | the flow through placement; each stage saves a database under `build/LEVEL/` and reruns only when its inputs' content changes |
| `make abstract-txe_port` | the partition's LEF and Liberty views (SS, TT, FF) that the top reads |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds our own models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model, case generator, Murphi models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis, scan swap, floorplan, power grid, placement and abstract stages |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review table |
| `runs/` | the run table, run records, layout pictures and report excerpts |

## Status

The RTL is complete at full size and the bench passes all twelve runs. Both
levels are placed with positive setup slack at SS before the clock tree. Scan
flops are swapped in but the chains are not stitched, and no clock tree,
routing, GDS or hand-off view exists yet. The full `signoff` run has not been
made at either level. Only `SIGNOFF PASS` counts as signed off, and the design
is not signed off.

Every known miss stands in `signoff/pending` with its figure. The largest are
the partition's routing congestion (32,611 overflow in the placement estimate),
the top's starting utilization (41.4% against 52%, because the partition is
twice its planned size), the workload's port rate of 98%, and the FIFO-to-pins
latency under load (review case C5). `doc/design_review.rst` lists every review
finding with its state.

The protocol models (`make model`) are described in the specification, section
Models. They run outside CI.
