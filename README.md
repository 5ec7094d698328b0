# Yelm-VLSU

Yelm-VLSU is the vector load/store and data-memory cluster of one VLIW DSP
core of a 5G baseband SoC. Every core cycle it takes up to four requests (two
512-bit vector loads at any sample alignment, one 512-bit store and one
coefficient read), serves them from twelve single-port 256x128 SRAM banks
with a five-cycle load latency, and answers a 512-bit DMA port from the tile
router on a half-rate clock. It is one flat hard block, `yelm_vlsu`, in ASAP7
for 850 MHz at SS, 0.63 V, 100 C.

<img src="doc/images/layout_final.png" width="260" alt="Routed layout of yelm_vlsu">

The picture is the routed layout of run R18 (`scripts/layout_picture.tcl`
wrote it from the final DEF). The twelve SRAMs stand in four columns, the
core interface is on the west edge, the DMA port on the east edge, and the
keep-out for the tile's process and thermal monitor is the empty northeast
corner.

## Status

**Not signed off yet.** The base revision has a routed GDS, and the sign-off
command has run whole on it in both modes (run R18, commit `3d10f47`): all 28
design checks passed (function, logic, timing, layout, DRC and LVS), and the
run failed only its own bookkeeping: it wrote the first `runs/signoff.csv`
with `--record`, and the record check failed on the pending row that had
stood for that missing file (`nothing fails under the pending row ... remove
the row`). The row is removed and the pending list is empty. A whole run
that prints `SIGNOFF PASS` on this commit has not been made yet; it is the
next step. The functional ECO revision and the hand-off views (LEF, Liberty,
SPEF, SDC) have not been started.

**RTL freeze.** The RTL is frozen from commit "Freeze the RTL" on. The results
of the first whole sign-off asked for no RTL change: setup at SS met with the
AG loop's 30 ps ECO reserve kept (+73.9 ps), all ten testbench runs pass on the
RTL and both netlists, coverage is 100% of lines and branches, and the
mutants that survive cannot be seen at the ports (`runs/r16_first_signoff.rst`).
From here on an RTL change needs a reason from a report, a review finding or a
failing test. The frozen netlist has 34,021 cells (buffers, ties and SRAMs
aside) and 5,242 um2 of standard cells; at 48% utilization with the SRAMs and
an aspect of 1.65 the core is 166.968 x 275.670 um and the die 169.128 x
277.830 um.

| Target | Required | Measured | Run |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 1.176 ns, setup slack >= 0 | +75.6 ps | sign-off, R18 |
| Hold, all corners and modes | slack >= 0 with 8 ps uncertainty | +8.8 ps (FF) | sign-off, R18 |
| AG pointer loop reserve for the ECO | >= 30 ps at SS | +75.6 ps (the loop is the worst path) | sign-off, R18 |
| Load latency without conflicts | <= 5 cycles | 5 | testbench `+test=workload` |
| Requests per cycle, workload | 4.0 | 4.000 | testbench `+test=workload` |
| Outline | about 1.6:1, long west and east edges | 166.968 x 275.670 um core, 1.65:1 | R18 |
| Starting utilization | 48% | 48.0% at the floorplan, 53.6% routed | R18 |
| Keep-out, 30 x 30 um at the northeast corner | no cells, no M1 to M4 | clean | R18, `make check-routed` |
| Signal layers | M1 to M7 | M1 to M7 | R18, `make check-routed` |
| SLVT share | <= 25% of cells | 4.2% | R18 |
| Global-route overflow | 0 | 0 | R18, `make grt` |
| Static IR drop, each SRAM at 5 mW | <= 3% per rail | 2.10% (14.7 mV), SRAMs 61.3 mW of 78.8 mW | sign-off, R18 |
| Cells | about 50,000 (estimate) | 34,021 synthesized at `PTR_DEPTH` 24, 51,999 routed | S1, R18 |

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
| `make final` | Synthesis to routed GDS (about 15 minutes on 8 threads) |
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
| `doc/` | Specification, interface, design review, protocol models |
| `runs/` | Run table and records |
