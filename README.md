# Yelm-VLSU

Yelm-VLSU is the vector load/store and data-memory cluster of one VLIW DSP
core of a 5G baseband SoC. Every core cycle it takes up to four requests (two
512-bit vector loads at any sample alignment, one 512-bit store and one
coefficient read), serves them from twelve single-port 256x128 SRAM banks
with a five-cycle load latency, and answers a 512-bit DMA port from the tile
router on a half-rate clock. It is one flat hard block, `yelm_vlsu`, in ASAP7
for 850 MHz at SS, 0.63 V, 100 C.

<img src="doc/images/layout_final.png" width="260" alt="Routed layout of yelm_vlsu">

The picture is the routed layout of run R19 (`scripts/layout_picture.tcl`
wrote it from the final DEF). The twelve SRAMs stand in four columns, the
core interface is on the west edge, the DMA port on the east edge, and the
keep-out for the tile's process and thermal monitor is the empty northeast
corner.

## Status

**Base revision signed off.** The whole sign-off run of R19 on commit
`9b93e96` printed `SIGNOFF PASS` in both modes: 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge (the run
wrote `runs/signoff.csv` with `--record`). `make signoff` then ran on commit
`203afda`: the layout was up to date, so it rebuilt nothing, the project's
own checks (routed layout, floorplan, scan shift, reset unknowns, reset
release) passed, and the command printed `SIGNOFF PASS` with 29 checks
passed, record included. The figures below come from that layout. The
pending list is empty. The drc check runs the kit's deck on a draw of 96 of
the die's 476 windows. Two further draws (`signoff run --only drc --seed 2`
and `--seed 3`, which may overlap the first) also passed; the whole die has
not been judged in one run. The thinnest figure is hold at FF,
+2.9 ps on a scan hop between two bank read registers
(`runs/r19_dma_order.rst`).

R19 carries one RTL change after the freeze: a second review of the plan
showed a DMA write overtaking an earlier read of the same unit, and
`vlsu_dma` now keeps reads and writes of one unit in acceptance order
(`doc/design_review.rst`, SR-1 to SR-4). On the way the flow gained a fixed
outline, a clock-tree trim on extracted wires after routing, and a clean
congestion report for the incremental global route.

Not done: the functional ECO revision (guard against DMA starvation) has not
been started. `make handoff` writes the hand-off views (`doc/integration.rst`).

**RTL freeze.** The RTL is frozen from commit "Freeze the RTL" on, and an RTL
change needs a reason from a report, a review finding or a failing test. The
only change since is the DMA order fix above. The frozen outline is the one
that the netlist at freeze gave at 48% utilization with the SRAMs and an
aspect of 1.65: core 166.968 x 275.670 um, die 169.128 x 277.830 um. The
current netlist has 34,305 cells (buffers, ties and SRAMs aside) and fills it
to 48.06%.

| Target | Required | Measured | Run |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 1.176 ns, setup slack >= 0 | +86.6 ps | sign-off, R19 |
| Hold, all corners and modes | slack >= 0 with 8 ps uncertainty | +2.9 ps (FF) | sign-off, R19 |
| AG pointer loop reserve for the ECO | >= 30 ps at SS | >= +86.6 ps (sign-off's worst path is elsewhere), +85.5 ps in the flow's report | sign-off and flow, R19 |
| Load latency without conflicts | <= 5 cycles | 5 | testbench `+test=workload` |
| Requests per cycle, workload | 4.0 | 4.000 | testbench `+test=workload` |
| Outline | about 1.6:1, long west and east edges | 166.968 x 275.670 um core, 1.65:1 | R19 |
| Starting utilization | 48% | 48.06% at the floorplan, 53.0% routed | R19 |
| Keep-out, 30 x 30 um at the northeast corner | no cells, no M1 to M4 | clean | R19, `make check-routed` |
| Signal layers | M1 to M7 | M1 to M7 | R19, `make check-routed` |
| SLVT share | <= 25% of cells | 1.4% | R19, `make check-routed` |
| Global-route overflow | 0 | 0 | R19, `make grt` |
| Static IR drop, each SRAM at 5 mW | <= 3% per rail | 2.11% (14.7 mV), SRAMs 61.2 mW of 79.2 mW | sign-off, R19 |
| Clock trees at one mean insertion delay | means within 10 ps (own limit) | 1.7 ps at SS, 7.5 ps at FF | R19, `make final` clock reports |
| Cells | about 50,000 (estimate) | 34,305 synthesized at `PTR_DEPTH` 24, 52,206 routed | R19 |

Run names refer to `runs/index.rst`. The design has one level, so flat timing
across a hierarchy does not apply.

## Building and testing

The project needs the sign-off command `signoff` (version 1.6d), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Verilator and KLayout, and the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is never
committed.

| Command | What it does |
|---|---|
| `make check` | The test command: function checks (lock, design, bench, coverage, mutants), the flow through global placement, equivalence of the placed netlist with the RTL, early sign-off on the placed DEF, the floorplan rules, scan shift and reset-unknown simulations, each with its failing case |
| `make final` | Synthesis to routed GDS (about 30 minutes on 8 threads) |
| `make handoff` | The hand-off views of the final layout in `build/handoff/`: GDS, abstract, netlist, constraints, and a timing model and SPEF at SS, TT and FF (about a minute; `doc/integration.rst`) |
| `make signoff` | Everything to GDS, then the sign-off command and the project's own checks |
| `make model` | The protocol models (rumur, a few minutes, outside CI) |

Only `SIGNOFF PASS` from `signoff run signoff/yelm_vlsu.toml` is sign-off.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | Testbench and its reference model; protocol models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Layout scripts by stage (OpenROAD commands) |
| `tools/` | Tool commands, synthesis script and tool notes |
| `scripts/`, `tests/` | The project's own checks and their failing cases |
| `signoff/` | Sign-off configuration, locked limits, pending list |
| `doc/` | Specification, interface, integration notes, design review, protocol models |
| `runs/` | Run table and records |
