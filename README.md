# Yelm-VLSU

Yelm-VLSU is the vector load/store and data-memory cluster of one VLIW DSP
core of a 5G baseband SoC. Every core cycle it takes up to four requests (two
512-bit vector loads at any sample alignment, one 512-bit store and one
coefficient read), serves them from twelve single-port 256x128 SRAM banks
with a five-cycle load latency, and answers a 512-bit DMA port from the tile
router on a half-rate clock. It is one flat hard block, `yelm_vlsu`, in ASAP7
for 850 MHz at SS, 0.63 V, 100 C. It is delivered in three signed-off
revisions: the base revision, an ECO revision that adds a guard against DMA
starvation, and a metal-only build of the same guard on the base's spare
cells, whose timing views read 3.2 ps short of 850 MHz at SS (Open). A
speed grade, `yelm_vlsu_1ghz`, lays the ECO revision's function out anew
for `clk_core` at 1 GHz in the same outline and pins, and is signed off.

<img src="doc/images/layout_final.png" width="320" alt="Floorplan of yelm_vlsu">

The picture is the final layout of run R22 drawn without its wires (`make
picture`). The twelve SRAMs stand in four columns (S0 to S7 are the sample
banks, C0 to C3 the coefficient banks, each with its pin side dark), the
core interface is on the west edge (orange), the DMA port on the east edge
(green), clocks and scan on the south edge, and the keep-out for the tile's
process and thermal monitor is the hatched northeast corner.

<img src="doc/images/layout_1ghz.png" width="320" alt="Floorplan of yelm_vlsu_1ghz">

The second picture is the 1 GHz grade's final layout, run G3, drawn the
same way (`make picture PICTURE_DEF=build/1ghz/final/yelm_vlsu.def
PICTURE_DIR=build/1ghz/pictures`): the SRAM columns, strips, pins and
keep-out are the base's.

## Status

**Release 1.4 is commit `6dc97a0`** (its records and documents follow it on
`main`, and change no build input). It
holds the four layouts of the output data fix: the west output data
registers now hold their value through a core reset, as the interface's
Core bundle protocol asks (`rdata` holds its last value while `rvalid` is
low). Every revision takes the fix, so each was laid out again
(`runs/r22_egress_reset.rst`):

- **base**, run R22: a new run from the fixed RTL, with the stall site's
  spares at 52 gates. `SIGNOFF PASS yelm_vlsu-base: 28 passed` with
  `--record`: setup +88.0 ps at SS on the pointer loop, hold +6.6 ps at FF
  in both modes (an east input, `dma_wr_data[375]`), IR drop 2.10%, 79.03
  mW at TT.
- **eco**, run E3: the guard patched into R22 by the ECO stage (65 gates,
  the stall site's 4 spare flops, 27 repair cells, 40 cells removed; 92 of
  400 instances). `SIGNOFF PASS yelm_vlsu-eco: 29 passed` with
  `--record`, frozen included (clock tree excepted for the stall site's
  spare flops alone): setup +56.5 ps at SS (the guard's force register to a
  pointer entry), hold +6.6 ps at FF (the base's east input), IR drop
  2.10%, 79.04 mW at TT.
- **metal**, run K17: the guard on R22's spares with the metal and via
  masks alone (55 spare gates, 7 spare flops; no cell added, moved or
  resized; twelve masks, V1 to V6 and M2 to M7, change).
  `SIGNOFF PASS yelm_vlsu-metal: 29 passed` with `--record`, frozen
  placement and base layers included: setup +15.6 ps at SS (the core
  reset pipeline into a copy of the mask), hold +6.6 ps at FF, IR drop
  2.10%, 79.04 mW at TT. The flow's own timing, which writes the views, reads
  -3.2 ps at SS (SS model: 1,179.2 ps minimum period).
- **1 GHz grade**, run G3: `make signoff-1ghz` with `--record` on a clone
  whose build was the working build's: `SIGNOFF PASS yelm_vlsu_1ghz: 28
  passed` (the lock check was not applicable in that clone's folder): setup
  +58.6 ps at SS, hold +6.1 ps at FF, IR drop 2.47%, 93.34 mW at TT.

The sign-offs ran one at a time, at 8 threads: the grade's `make
signoff-1ghz` in a clone whose `build/` was a copy of the working build
(02:48 to 03:22), then `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`
in the working build (03:22 to 04:52: the own checks, then the base, ECO
and metal sign-offs), which ended `signoff: the three revisions passed, the
project's checks too`. A fresh clone of `6dc97a0` with `build/` empty then
rebuilt all four layouts (`make final`, `make REVISION=eco eco` and
`eco-patch`, `make REVISION=base gds`, `make REVISION=metal metal`, `make
REVISION=1ghz final`; 04:19 to 04:49), each final DEF byte for byte as the
working build's. After the records were pulled into it (commit `09c6231`,
which adds `runs/` and documents only), `make signoff NUM_THREADS=8` there
(04:55 to 06:13, 78 minutes) ended `SIGNOFF PASS yelm_vlsu-base: 29
passed`, `SIGNOFF PASS yelm_vlsu-eco: 30 passed`, `SIGNOFF PASS
yelm_vlsu-metal: 30 passed` and `signoff: the three revisions passed, the
project's checks too`, and `make signoff-1ghz NUM_THREADS=8` (06:13 to
06:43) ended `SIGNOFF PASS yelm_vlsu_1ghz: 30 passed` and `signoff-1ghz:
the 1 GHz grade passed, the project's checks too`; the record check passed
20 of 20 items in each, so every recorded figure came out again.

The own checks of each revision passed before its sign-off (`make signoff`
runs them): floorplan, spares, supply connections, routed layout, scan
shift, reset unknowns and release, equivalence, the ECO check and the metal
checks with their failing cases. Function: the bench's 11 runs, 100% line
and branch coverage, mutants 28 of 30 (survivors 15, 22 and 93, proved
equivalent by `make prove-mutants` in both revisions with `scan_en` low).
CI (`.ci/run`, which runs `make check`) passed on a clean clone of
`6dc97a0` with an empty HOME: 19 steps, none failed, in 14.5 minutes,
beside the ECO sign-off.

Earlier releases (1.0 to 1.3, commit `df24653` the last) and how each was
rebuilt and signed off are listed in `runs/index.rst` (Releases). Each
release rebuilds with `git checkout COMMIT && make signoff`.

## Targets

One row for each target of the specification, from the runs of release
1.4 (`runs/r22_egress_reset.rst`): base figures from run R22, ECO figures
from run E3 and metal figures from run K17 (their whole sign-offs by `make
signoff SIGNOFF_FLAGS=--record` in the working build), and the 1 GHz
grade's from run G3 (its whole sign-off by `make signoff-1ghz` with
`--record`), whose own targets head its cells; "not read" marks a figure not
measured on that run. "Sign-off" is the `signoff` command; "flow" figures
are the layout flow's own extracted timing (`make target-slacks`, a session
for each mode and corner). Run names refer to `runs/index.rst`.

| Target | Required | Base, R22 | ECO, E3 | Metal, K17 | 1 GHz grade, G3 | Measured by |
|---|---|---|---|---|---|---|
| clk_core setup, func, SS 0.63 V 100 C | 1.176 ns (850 MHz), 35 ps uncertainty | +88.0 ps in sign-off (AG loop); +79.2 in the flow (SS model: 1,103.1 ps minimum period) | +56.5 ps in sign-off (`u_dma_bridge.dma_req_force` to `addr_q[16][4]`); +36.8 in the flow (SS model: 1,145.4 ps) | +15.6 ps in sign-off (`u_core_reset.stage_n[2]` to the mask copy `spare_stall_flop0`); -3.2 in the flow and its views (SS model: 1,179.2 ps minimum period) | 1.000 ns (1 GHz), 35 ps: +58.6 ps in sign-off (`core_cf_ptr[4]` to `u_ingress.in_writer[3]`); +57.7 in the flow (SS model: 950.1 ps) | sign-off, flow |
| clk_dma setup, func, SS | 2.352 ns (425 MHz), 70 ps uncertainty | +336.9 ps | +336.9 ps | not read | 2.000 ns (500 MHz), 70 ps: +194.7 ps | flow |
| Hold, func, every corner | slack >= 0 with 8 ps uncertainty | +6.6 ps (FF, an east input), +25.3 (SS) | +6.6 ps (FF, the same east input), +25.3 (SS) | +6.6 ps (FF, the same east input), +25.3 (SS) | +6.1 ps (FF, a scan path into `u_egress`), +26.7 (SS) | sign-off |
| Setup, scan shift at 100 MHz | slack >= 0 | +6,281.5 ps (SS) | +6,281.6 ps (SS) | +6,281.6 ps (SS) | +6,261.6 ps (SS) | sign-off |
| Hold, scan shift, every corner | slack >= 0 | +6.6 ps (FF) | +6.6 ps (FF) | +6.6 ps (FF) | +6.1 ps (FF) | sign-off |
| Hold margin for the tile (own target) | >= +5 ps in both modes | +6.6 ps | +6.6 ps | +6.6 ps | +6.1 ps | sign-off |
| West edge budget, `core_*` | 470 ps in, 530 ps out | worst setup +156.1 in, +119.5 out; hold +54.8 in, +117.9 out (SS) | worst setup +157.0 in, +119.5 out; hold +54.8 in, +117.9 out (SS) | not read | 400 ps in, 450 out: worst setup +62.3 in, +118.9 out; hold +62.4 in, +117.9 out (SS) | flow |
| East edge budget, `dma_*` | 1.15 ns in and out | worst setup +479.7 in, +753.8 out; hold +32.1 in, +126.4 out (SS) | worst setup +479.9 in, +753.8 out; hold as the base (SS) | not read | 0.98 ns in and out: worst setup +277.7 in, +611.8 out; hold +34.3 in, +137.5 out (SS) | flow |
| AG pointer loop | one cycle; base keeps >= 30 ps for the ECO | +88.0 ps (sign-off), +72.9 (flow's final report) | +30.6 ps (the ECO stage's report) | +72.9 ps (the metal stage's report) | +49.9 ps (flow's final report) | sign-off, flow stage reports |
| Load latency without conflicts | <= 5 cycles | 5 | 5 | as ECO (same RTL) | 5 (ECO RTL) | testbench `+test=workload` |
| Requests per cycle, workload | 4.0 | 4.000 | 4.000 | as ECO (same RTL) | 4.000 (ECO RTL) | testbench `+test=workload` |
| Outline | about 1.6:1, long west and east edges | core 166.968 x 275.670 um, 1.65:1 | same (frozen) | same (frozen) | the base's (frozen against its DEF) | `make check-routed` |
| Die area (goal at RTL freeze) | <= 47,000 um2 | 46,989 um2 | same | same | 46,989 um2 | sign-off |
| Starting utilization | 48% | 48.06% at the floorplan, 52.51% routed | 52.52% routed | 52.51% routed (no cell changed) | 48.14% at the floorplan, 53.14% routed | `make check-floorplan`, `make check-routed` |
| Keep-out, 30 x 30 um northeast | no cells, no M1 to M4 | clean | clean | clean | clean | `make check-routed` |
| Signal layers | M1 to M7 | M2 to M7 used | M2 to M7 used | M2 to M7 used; masks V1 to V6 and M2 to M7 changed, M1 not | M2 to M7 used | `make check-routed`, sign-off, `make metal-masks-gds` |
| SLVT share | <= 25% of cells | 2.8% | 2.9% | 2.8% | 5.7% (LVT 9.9%) | `make check-routed` |
| Global-route overflow | 0 | 0 | no global route of its own | no global route of its own | 0 | `make grt` |
| Static IR drop, each SRAM at 5 mW | <= 3% per rail | 2.10% (VSS), 2.05% (VDD); 79.03 mW at TT | 2.10% (VSS), 2.05% (VDD); 79.04 mW at TT | 2.10% (VSS), 2.05% (VDD); 79.04 mW at TT | each SRAM at 5.9 mW: 2.47% (VSS), 2.42% (VDD); 93.34 mW at TT | sign-off |
| Clock trees at one mean insertion delay | means within 10 ps (own limit) | 0.8 ps at SS, 1.0 ps at FF | 0.9 ps at SS, 1.1 ps at FF | 0.8 ps at SS, 1.0 ps at FF | 1.7 ps at SS, 7.6 ps at FF | `make final` clock reports |
| Cells | about 50,000 (estimate) | 34,332 synthesized, 49,556 routed | 34,306 synthesized, 49,608 routed | 34,306 synthesized (ECO RTL), 49,556 routed, as the base | 34,884 synthesized, 53,894 routed | `make synth`, flow |
| ECO size | <= 400 instances added or moved; 60 to 90 gates and 3 flops expected | - | 65 gates, 4 spare flops and 27 repair cells added, 40 removed (92 of 400) | 55 spare gates and 7 spare flops (3 of them copies of the mask) connected; 0 instances added, resized or moved; 6 cells left in place with no pin on a net, which sign-off's frozen figures count as removed | - (a new layout) | `make check-eco`, sign-off frozen |
| ECO frozen items | macros, pins, power grid, clock tree | - | ports, pins, pin order, outline and clock tree cells kept (sign-off); SRAMs, supply wiring and all 631 clock nets' wires as in the base | ports, pins, pin order, outline, clock tree, placement and base layers kept (sign-off); SRAMs, supply wiring and all 631 clock nets' wires as in the base | ports, pins, pin order and outline kept against the base (sign-off) | sign-off frozen, `make check-eco` |
| Spare cells (specification) | gates and >= 4 flops at each of three sites | 48, 52 and 24 gates, 4 flops each | same, the stall site's 4 flops taken over by the guard's registers, each on its spare's place, clock leaf and chain place | 55 gates and 7 flops used (arbiter 15 and 4, stall 40 and 3, bridge none), counted as used | at the next base's sites: pending 34 gates and 4 flops, replay 2 gates, grant 8 and 4, arbiter 48 and 4; 5.0, 0.7, 1.7 and 9.6 um from their registers | `make check-floorplan`, `make check-routed REVISION=eco` and `REVISION=metal` |

## Open

- **The metal revision's views do not meet 850 MHz.** K17 passes sign-off at SS by 15.6 ps,
  but the flow, which writes the views, reads -3.2 ps at SS on
  `u_issue.stall_q`, and the SS timing model gives `clk_core` a minimum
  period of 1,179.2 ps. A tile that times the block from its models sees
  that. On K15 the same kind of gap (47.7 ps) came from the flow's timer,
  which times gates whose inputs carry one net as switching together, and
  from its extraction, which reads about 5% more capacitance than
  sign-off's (`runs/k16_metal_views.rst`); K17's gap was not taken apart.
- **Metal checks left open.** The mapping's estimate has no required time
  at a taken flop's data input (review finding MC-3); no capture or pattern
  check exists for the register copies, whose first capture after a shift
  holds shifted values (MC-8). Sign-off's `rtl` check takes the copies'
  three registers under `[[retimed]]` and its `equiv` compares the layout
  with the patch's own netlist; the project's copy proofs and equivalence
  are what hold the copies to the ECO RTL. Antennas on the new wires are
  not judged (the kit has no antenna rules). The metal patch names R22's
  pending nets by their numbers in R22's netlist (`scripts/metal.mk`), so a
  base laid out from another netlist needs them named again.
- **1 GHz grade.** Signed off (G3), with these left open: the route-stage
  clock trim reads SS alone (GR-2; G3's means are 1.7 ps apart at SS and
  7.6 ps at FF, against the own limit of 10 ps); no cap on the SLVT share
  in the repair (GR-5; 5.7% routed, 16.9% at placement); the setup swap
  stage's take-back of swaps on hold paths has never acted on a layout (G3
  needed no swap).
- **Integration figures.** The integration notes give release 1.4's
  minimum periods and worst slacks in their opening table; their other figures
  (insertion delays, port figures, hold at the ports, the model comparison)
  were read on release 1.3's views and not again. The model sessions read
  hold at FF at +2.4 ps on R22, E3 and K17 and +9.9 ps on G3, with no driver
  on the ports; with the constraints' drivers the flow reads +4.7 ps on R22
  and E3.
- **Scan shift in OpenSTA.** Read flat in OpenSTA with the written shift
  constraints, release 1.3's views left 12,629 endpoints (R20b) and 13,154
  (G2) unconstrained: with `scan_en` held at 1 OpenSTA passes no edge
  through the clock gates, so the registers behind them and the ports whose
  budgets count from such a register are untimed. Release 1.4's views were
  not read that way. Sign-off times every endpoint. The integration notes
  (Checks of the views) say how a tile can count those budgets instead. The
  hand-off constraints are unchanged.
- **Column 1's M6 crossings (FR-1).** The wires between the west strip and
  channel A fill M6 over column 1's south SRAM to about 80% (R20b 80.2%),
  and the detailed route of R20 closed only on the fourth call of the
  router; R22's closed on its first.
- **Thin figures.** Worst hold at FF in sign-off is +6.6 ps (base),
  +6.6 ps (ECO) and +6.6 ps (metal) on the same east input path, and +6.1
  ps (grade), just over the +5 ps kept for the tile. The metal revision's
  setup margin at SS is 15.6 ps in sign-off. `clk_core`'s skew
  (39.6 ps at SS on R22) comes from how the SRAM clocks are hung on the
  tree, and is explained, not fixed (`runs/r20_base_closure.rst`).
- **ECO route.** With every other wire held, E3's route left a short and
  nine spacing faults against held nets at one spot, and closed once one
  held signal net was released and routed again; released nets are routed
  anew, so the ECO changes a few base wires beyond the patch's nets. The
  ECO needs 27 repair cells on top of the patch's 65 gates.
- **ECO size against the estimates.** 65 gates and 4 flops, against the
  requirements' 60 to 90 gates and 3 flops and the plan's 30 to 35 gates;
  nine states need four flops (specification, Functional ECO revision).
- **Mutants.** The survivors (15, 22 and 93 in both revisions, 90 of a
  second ECO draw) are proved equivalent only with `scan_en` low; 22 and 93
  differ with `scan_en` high. The second ECO draw's survivor 109 is proved
  on the DMA unit alone, also with `scan_en` low. The second draw was not
  made again on the RTL with the egress fix, so 90 and 109 are that draw's
  numbers.
- **Checks not run in full.** The drc check judged a draw of 96 of 476
  windows. The GDS holds the SRAMs as empty cells,
  to be merged at the tile.

## Building and testing

The project needs the sign-off command `signoff` (version 1.6d), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Verilator, Yosys with SymbiYosys and KLayout,
and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `build/` holds
every result and is never committed. Times below are on 8 threads of a
15-core machine.

| Command | What it does |
|---|---|
| `make check` | The test command: function checks of both revisions (lock, design, bench, coverage, mutants), the flow through global placement, equivalence of the placed netlist with the RTL, early sign-off on the placed DEF, the floorplan and spare-cell rules, supply connections on the placed database, scan shift and reset-unknown simulations, the ECO layout check's failing cases, all-layer and metal-only (14.5 minutes on a clean clone with an empty HOME, commit `6dc97a0`) |
| `make final` | The base revision from RTL to routed GDS (about 30 minutes) |
| `make eco` | The ECO revision: the ECO RTL synthesized, its patch computed against the base layout and routed into a copy of it (about 10 minutes after `make final`) |
| `make handoff`, `make handoff REVISION=eco`, `make handoff REVISION=metal` | Each revision's hand-off views in `build/handoff/`, `build/eco/handoff/` or `build/metal/handoff/`: GDS, abstract, netlist, constraints of both modes, and a timing model and SPEF at SS, TT and FF (about a minute and a half each; `doc/integration.rst`, read on R20b, E2 and K15) |
| `make signoff` | The three revisions built, the project's own checks of each, then the sign-off command on each (217 minutes on release 1.2's commit `5fd6412`, 8 threads; on release 1.3's, 40 minutes of layouts beforehand and 160 minutes of `make signoff`) |
| `make metal`, `make check-metal` | The metal revision: the patch mapped onto the spare cells (`make metal-patch`, about a minute) and wired and routed into a copy of the base layout (about 3 minutes, 6 with its GDS and reports), and its metal-only check against the base |
| `make signoff-metal` | The metal revision, its own checks (the metal-only ECO check, spares, scan shift, equivalence, the register copies' proofs, the patch's failing cases, spills and shortfall, the GDS masks) and its sign-off (98 minutes from an empty `build/` on release 1.2.1's commit) |
| `make REVISION=1ghz final`, `make signoff-1ghz` | The 1 GHz grade from the ECO RTL into `build/1ghz`, with the base's pins from its final DEF (about 23 minutes after `make final`), its setup swap stage on the routed layout included (`make REVISION=1ghz swap`); then its own checks (pins against R20b, floorplan, spare case, routed, scan shift, equivalence with the ECO RTL) and its sign-off (`signoff/yelm_vlsu_1ghz.toml`): 111 minutes from an empty `build/` on release 1.3's commit |
| `make handoff REVISION=1ghz`, `make REVISION=1ghz target-slacks` | The grade's hand-off views in `build/1ghz/handoff/` (about a minute; integration notes, section 1 GHz speed grade) and its worst slacks against its own 1.000 ns constraints |
| `make target-slacks` | Worst setup and hold of each clock and port side, at SS and FF in both modes |
| `make check-supplies`, `make check-supplies-case` | Every supply pin of every instance on VDD or VSS by its kind, on the placed database; and its two failing cases, one with an input port buffer's VDD open and one with a scan flop's VSS open (seconds each) |
| `make prove-mutants` | The equivalence proofs of the surviving mutants (about an hour; `REVISION=eco` for the ECO RTL) |
| `make model` | The protocol models (rumur, a few minutes, outside CI) |
| `make picture` | The floorplan pictures of the final layout (`PICTURE_DEF=build/1ghz/final/yelm_vlsu.def PICTURE_DIR=build/1ghz/pictures` for the grade's) |

Only `SIGNOFF PASS` from `signoff run signoff/yelm_vlsu.toml` (base),
`signoff run signoff/yelm_vlsu.toml -D revision=eco` (ECO) and
`signoff run signoff/yelm_vlsu.toml -D revision=metal` (metal) is sign-off,
and for the 1 GHz grade from `signoff run signoff/yelm_vlsu_1ghz.toml`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the base revision, one module per file (frozen) |
| `eco/` | The ECO revision's RTL patch and design description (the metal revision takes them too) |
| `tb/`, `model/` | Testbench and its reference model for both revisions; protocol models |
| `constraints/` | `func.sdc` and `shift.sdc`, and the 1 GHz grade's `func_1ghz.sdc` and `shift_1ghz.sdc` |
| `flow/` | Layout scripts by stage, the ECO and metal stages and the held-wire route (OpenROAD commands) |
| `tools/` | Tool commands, synthesis script and tool notes |
| `scripts/`, `tests/` | The project's own checks, the ECO patch computation and its mapping onto the spares, and the checks' failing cases |
| `signoff/` | Sign-off configuration of the three revisions, locked limits |
| `doc/` | Specification, interface, integration notes, design review, protocol models, testbench |
| `runs/` | Run table and records |
