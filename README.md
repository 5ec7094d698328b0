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
cells, whose timing views read 14.1 ps short of 850 MHz at SS (Open). A
speed grade, `yelm_vlsu_1ghz`, lays the ECO revision's function out anew
for `clk_core` at 1 GHz in the same outline and pins, and is signed off.

<img src="doc/images/layout_final.png" width="320" alt="Floorplan of yelm_vlsu">

The picture is the final layout of run R20 drawn without its wires (`make
picture`). The twelve SRAMs stand in four columns (S0 to S7 are the sample
banks, C0 to C3 the coefficient banks, each with its pin side dark), the
core interface is on the west edge (orange), the DMA port on the east edge
(green), clocks and scan on the south edge, and the keep-out for the tile's
process and thermal monitor is the hatched northeast corner.

<img src="doc/images/layout_1ghz.png" width="320" alt="Floorplan of yelm_vlsu_1ghz">

The second picture is the 1 GHz grade's final layout, run G2, drawn the
same way (`make picture PICTURE_DEF=build/1ghz/final/yelm_vlsu.def
PICTURE_DIR=build/1ghz/pictures`; the release clone drew it byte for byte
the same): the SRAM columns, strips, pins and keep-out are R20b's.

## Status

**Release 1.3 is commit `df24653`** (its records and the grade's
integration notes follow it on `main`, and change no build input). It adds
the 1 GHz speed grade, run G2, to release 1.2's three revisions, whose
layouts are unchanged. `make signoff-1ghz NUM_THREADS=8
SIGNOFF_1GHZ_FLAGS=--record` on a fresh clone with `build/` empty
(2026-12-21, 12:56 to 14:48, 111 minutes) built the base layout (17
minutes, R20b's figures), the grade's layout (23 minutes) and its own
checks (7 minutes), and ended `SIGNOFF PASS yelm_vlsu_1ghz: 29 passed` and
`signoff-1ghz: the 1 GHz grade passed, the project's checks too` after a
65-minute sign-off. Every recorded figure of the flow's stages, the own
checks and the hand-off, and the layout picture, came out as the working
build's. Sign-off read
setup +56.9 ps at SS (a rotator path into `u_egress.core_ld0_rdata`), hold
+7.8 ps at FF in both modes, IR drop 2.47% with each SRAM at 5.9 mW, 7.9%
SLVT, and ports, pins, pin order and outline unchanged against R20b
(`runs/g2_grade_full_pass.rst`). Its figures went into `runs/signoff.csv`
after the run; a second `signoff run signoff/yelm_vlsu_1ghz.toml` on the
same clone without `--record` (17:29 to 18:25) ended `SIGNOFF PASS
yelm_vlsu_1ghz: 30 passed`, the record check at 20 of 20.

Since release 1.2.1 the Makefile's hand-off and target-slack rules and the
floorplan check changed (for the grade), and no layout input of the three
850 MHz revisions did, so the whole `make signoff` ran again on another
fresh clone of `df24653` with `build/` empty, 8 threads. Its layouts were
built first (`make final`, `make REVISION=eco eco`, `make REVISION=eco
eco-patch`, `make REVISION=base gds` and `make REVISION=metal metal`,
12:56 to 13:36, beside the grade's clone), and `make signoff` then ran from
14:48 to 17:28 (160 minutes: own checks 9, base sign-off 52, ECO sign-off
48, metal stage and checks 14, metal sign-off 39), so that no two
sign-offs ran at once. It ended `SIGNOFF PASS yelm_vlsu-base: 29 passed`,
`SIGNOFF PASS yelm_vlsu-eco: 30 passed` and `SIGNOFF PASS yelm_vlsu-metal:
30 passed`, each with the record check at 20 of 20, then `signoff: the
three revisions passed, the project's checks too`: the released revisions
rebuild as released.

The grade's plan, targets and the outcome of its attempts are in the
specification (section 1 GHz speed grade), its review in the design review
(GR-1 to GR-10), and its views in the integration notes (section 1 GHz
speed grade): `clk_core` minimum period 962.0 ps at SS from its own model.
Attempt 1 closed it with flow levers alone, with the spares at the next
base's sites: hold repaired to 12 ps on the routed layout, and a setup swap
stage that gave 29 data cells on the four paths under 20 ps the super-low
flavour (flow -3.0 to +38.0 ps). The grade's RTL is the ECO RTL.

**Release 1.2.1 is commit `348d3a8`** (records follow it on `main`). It
keeps release 1.2's three layouts and explains why the metal revision's
flow and views read its worst path at -14.1 ps where sign-off reads +33.6
ps (`runs/k16_metal_views.rst`). `make signoff-metal` and `make handoff
REVISION=metal` on a fresh clone of it with `build/` empty, 8 threads
(2026-12-21, 08:59 to 10:38), ended `SIGNOFF PASS yelm_vlsu-metal: 30
passed` and `signoff-metal: the metal revision passed, the project's checks
too` in 98 minutes, with every figure as recorded (record check 20 of 20),
and wrote the metal patch, layout and views byte for byte as K15's (the GDS
but for its header dates). The base and ECO layouts are release 1.2's.

**Release 1.2 is commit `5fd6412`** (records of its runs follow it on
`main`). `make signoff` on a fresh clone of it with `build/` empty, 8
threads (2026-12-21, 01:29 to 05:06, 217 minutes) built the three layouts,
ran every own check of each, and ended `SIGNOFF PASS yelm_vlsu-base: 29
passed`, `SIGNOFF PASS yelm_vlsu-eco: 30 passed` and `SIGNOFF PASS
yelm_vlsu-metal: 30 passed`, then `signoff: the three revisions passed, the
project's checks too`. Every figure equalled the records (the record check
passed 20 of 20 items in each run), and the metal patch and layout came out
byte for byte as K15's. Layout, ECO and own checks took 39 minutes, the
base sign-off 56, the ECO sign-off 53, the metal stage and its own checks
27, and the metal sign-off 42. It holds three revisions, each signed off:

- **base**, run R20b: `SIGNOFF PASS` in both modes (28 checks with
  `--record` on commit `361baa2`; 29 with the record check).
- **eco** (all-layer ECO), run E2: `SIGNOFF PASS` in both modes, frozen
  included (29 checks with `--record`; 30 with the record check).
- **metal** (metal-only ECO on the spare cells), run K15: `SIGNOFF PASS` in
  both modes, 29 checks with `--record`, frozen placement and base layers
  included: setup +33.6 ps at SS, hold +5.4 ps at FF. The third attempt
  registers the forced-cycle mask a clock early on spare flops (register
  copies, proved by the project), gives every load of the pending nets to
  the masked nets and moves the masks onto early nets (63 spare gates and 7
  spare flops; no cell added, resized or moved, seven tie cells left
  unconnected, which sign-off's frozen figures count as removed; twelve
  masks, V1 to V6 and M2 to M7, change). The flow's own timing still reads
  -14.1 ps at SS on the same path (`runs/k15_metal_copies.rst`;
  specification, Metal-only ECO revision, Third attempt).

**Release 1.1 is commit `d5b7710`** (records of its runs follow it on
`main`). It held three revisions:

- **base**, run R20b: `SIGNOFF PASS` in both modes (28 checks with
  `--record` on commit `361baa2`; 29 with the record check in the runs
  below).
- **eco** (all-layer ECO), run E2: `SIGNOFF PASS` in both modes, frozen
  included (29 checks with `--record`; 30 below), and the project's ECO
  check passes all six items. Its route holds every other wire of the base,
  the 731 clock nets among them (`runs/e2_eco_held_wires.rst`).
- **metal** (metal-only ECO on the spare cells), run K1: **not signed off**.
  The guard fits the spares in count and kind (66 gates and 4 flops, no
  cell added, removed, resized or moved), and the frozen placement and
  base layers, equivalence, and the project's metal-only checks pass, but
  the guard's paths miss setup at SS: -144.3 ps at sign-off
  (`runs/k1_metal_guard.rst`; specification, Metal-only ECO revision, with
  the spare plan that a next base needs).

**Release 1.0.1 is commit `5f2849c`.** `make signoff` on a fresh clone of
it with `build/` empty, 8 threads (2026-12-20, 19:04 to 21:13, 129
minutes) built the base layout and the ECO revision, ran every own check of
both, and ended `SIGNOFF PASS yelm_vlsu-base: 29 passed` and `SIGNOFF PASS
yelm_vlsu-eco: 30 passed`, then `signoff: both revisions passed, the
project's checks too`. Every figure equalled the records (the record
check passed 20 of 20 items in each run); only the bench's wall time
differed. Layout, ECO and own checks took 37 minutes, the base sign-off 44
and the ECO sign-off 48. Release 1.0 is commit `87e21ac`. Each release
rebuilds with `git checkout COMMIT && make signoff` (`runs/index.rst`,
Releases).

The base revision closes the last review points of the first sign-off (R19):
spare cells at the three ECO sites, hold repair on extracted wires after
routing (hold buffers at the SRAM inputs from 535 to 114), +5.5 ps of worst
hold at FF in both modes (R19: +2.9 ps), the surviving mutants proved
equivalent, and the picture above (`runs/r20_base_closure.rst`). The ECO
revision adds the DMA starvation guard of the specification as a script on
R20b's routed database: 51 gates and 4 flops taken from spare flops, none of
the base cells moved (`runs/e1_eco_guard.rst`), and a repair round of 42
buffers that keeps the pointer loop's slack as the base has it.

To rebuild and sign off the three revisions from a clean checkout, run
`make signoff` (217 minutes on 8 threads for release 1.2, as above).
`make signoff-metal` builds and signs off the metal revision alone on the
base layout, and `make signoff-1ghz` the base layout, the 1 GHz grade and
its sign-off (111 minutes on release 1.3).

## Targets

One row for each target of the specification. Base figures come from run
R20b (its whole sign-off on commit `361baa2`), ECO figures from run E2
(its whole sign-off on the layout of commit `a6d2f23`; both reproduced by
`make signoff` on release 1.0.1), metal figures from run K15 (its whole
sign-off on the layout of commit `9706150`; "not read" marks a figure not
measured on it), and the 1 GHz grade's from run G2 (its whole sign-off on a
fresh clone of release 1.3), whose own targets head its cells. "Sign-off" is the `signoff`
command; "flow" figures are the layout flow's own extracted timing
(`make target-slacks`, a session for each mode and corner). Run names refer to
`runs/index.rst`.

| Target | Required | Base, R20b | ECO, E2 | Metal, K15 | 1 GHz grade, G2 | Measured by |
|---|---|---|---|---|---|---|
| clk_core setup, func, SS 0.63 V 100 C | 1.176 ns (850 MHz), 35 ps uncertainty | +97.3 ps (AG loop) | +97.3 ps (AG loop) | +33.6 ps in sign-off (mask copy to the pointer entry `addr_q[6][1]`); -14.1 ps in the flow and its views (SS model: 1,190.1 ps minimum period) | 1.000 ns (1 GHz), 35 ps: +56.9 ps in sign-off (rotator to `u_egress.core_ld0_rdata[137]`); +38.0 ps in the flow (SS model: 962.0 ps minimum period) | sign-off, flow |
| clk_dma setup, func, SS | 2.352 ns (425 MHz), 70 ps uncertainty | +361.9 ps | +361.9 ps | not read | 2.000 ns (500 MHz), 70 ps: +259.4 ps | flow |
| Hold, func, every corner | slack >= 0 with 8 ps uncertainty | +5.5 ps (FF), +23.2 (SS) | +5.3 ps (FF, the same west input path), +23.2 (SS) | +5.4 ps (FF), +23.2 (SS) | +7.8 ps (FF, a crossing in the DMA unit), +31.85 (SS) | sign-off |
| Setup, scan shift at 100 MHz | slack >= 0 | +6,319.8 ps (SS) | +6,319.8 ps (SS) | +6,319.8 ps (SS) | +6,347.3 ps (SS) | sign-off |
| Hold, scan shift, every corner | slack >= 0 | +5.6 ps (FF) | +5.4 ps (FF) | +5.4 ps (FF) | +7.8 ps (FF) | sign-off |
| Hold margin for the tile (own target) | >= +5 ps in both modes | +5.5 ps | +5.3 ps | +5.4 ps | +7.8 ps | sign-off |
| West edge budget, `core_*` | 470 ps in, 530 ps out | worst setup +146.3 in, +167.6 out; hold +43.3 in, +118.2 out (SS) | worst setup +144.3 in, +167.5 out; hold +43.2 in, +118.2 out (SS) | not read | 400 ps in, 450 out: worst setup +126.6 in, +123.8 out; hold +46.4 in, +113.8 out (SS) | flow |
| East edge budget, `dma_*` | 1.15 ns in and out | worst setup +518.5 in, +731.1 out; hold +19.5 in, +129.5 out (SS) | same as the base | not read | 0.98 ns in and out: worst setup +370.9 in, +540.0 out; hold +30.4 in, +130.3 out (SS) | flow |
| AG pointer loop | one cycle; base keeps >= 30 ps for the ECO | +97.3 ps (sign-off), +90.0 (flow) | +97.3 ps (sign-off), +90.0 (flow) | +33.6 ps (sign-off), -14.1 (flow) | +49.2 ps (flow); not read apart in sign-off | sign-off, flow |
| Load latency without conflicts | <= 5 cycles | 5 | 5 | as ECO (same RTL) | 5 (ECO RTL) | testbench `+test=workload` |
| Requests per cycle, workload | 4.0 | 4.000 | 4.000 | as ECO (same RTL) | 4.000 (ECO RTL) | testbench `+test=workload` |
| Outline | about 1.6:1, long west and east edges | core 166.968 x 275.670 um, 1.65:1 | same (frozen) | same (frozen) | R20b's (frozen against its DEF) | `make check-routed` |
| Die area (goal at RTL freeze) | <= 47,000 um2 | 46,989 um2 | same | same | 46,989 um2 | sign-off |
| Starting utilization | 48% | 48.06% at the floorplan, 52.60% routed | 52.6% routed | 52.6% routed (no cell changed) | 48.15% at the floorplan, 52.79% routed | `make check-floorplan` |
| Keep-out, 30 x 30 um northeast | no cells, no M1 to M4 | clean | clean | clean | clean | `make check-routed` |
| Signal layers | M1 to M7 | M2 to M7 used | M2 to M7 used | M2 to M7 used; masks V1 to V6 and M2 to M7 changed, M1 not | M2 to M7 used | `make check-routed`, sign-off, `make metal-masks-gds` |
| SLVT share | <= 25% of cells | 1.7% | 1.7% | 1.7% | 7.9% (LVT 9.4%) | `make check-routed` |
| Global-route overflow | 0 | 0 | no global route of its own | no global route of its own | 0 | `make grt` |
| Static IR drop, each SRAM at 5 mW | <= 3% per rail | 2.10% (VSS), 2.04% (VDD); 78.8 mW at TT | 2.10% (VSS); 78.8 mW at TT | 2.10% (VSS); 78.8 mW at TT | each SRAM at 5.9 mW: 2.47% (VSS), 2.42% (VDD); 93.5 mW at TT | sign-off |
| Clock trees at one mean insertion delay | means within 10 ps (own limit) | 4.5 ps at SS, 9.7 ps at FF | 4.5 ps at SS, 9.7 ps at FF | 4.5 ps at SS, 9.7 ps at FF | 1.6 ps at SS, 1.3 ps at FF | `make final` clock reports |
| Cells | about 50,000 (estimate) | 34,305 synthesized, 49,652 routed | 34,175 synthesized, 49,721 routed | 34,175 synthesized (ECO RTL), 49,652 routed, as the base | 34,954 synthesized, 51,339 routed | `make synth`, flow |
| ECO size | <= 400 instances added or moved; 60 to 90 gates and 3 flops expected | - | 51 gates, 4 spare flops and 42 repair buffers added, 0 moved, 24 removed (93 of 400) | 63 spare gates and 7 spare flops (3 of them copies of the mask) connected; 0 instances added, resized or moved; 7 tie cells left unconnected (sign-off's frozen figure: 7 removed) | - (a new layout) | `make check-eco`, sign-off frozen |
| ECO frozen items | macros, pins, power grid, clock tree | - | ports, pins, pin order, outline and clock tree cells kept (sign-off); SRAMs, supply wiring and all 731 clock nets' wires as in the base | ports, pins, pin order, outline, clock tree, placement and base layers kept (sign-off); SRAMs, supply wiring and all 731 clock nets' wires as in the base | ports, pins, pin order and outline kept against R20b (sign-off) | sign-off frozen, `make check-eco` |
| Spare cells (specification) | gates and >= 4 flops at each of three sites | 48, 32 and 24 gates, 4 flops each | same, the stall site's 4 flops taken over by the guard's registers, each on its spare's place, clock leaf and chain place | 63 gates and 7 flops used (arbiter 30 and 4, stall 28 and 3, bridge 5 and 0), counted as used | at the next base's sites: pending 34 gates and 4 flops, replay 2 gates, grant 8 and 4, arbiter 48 and 4; 16.7, 0.5, 1.7 and 4.3 um from their registers | `make check-floorplan`, `make check-routed REVISION=eco` and `REVISION=metal` |

## Open

- **The metal revision's views do not meet 850 MHz.** K15 passes sign-off
  at SS by 33.6 ps, but the flow, which writes the views, reads the same
  path at -14.1 ps, and the SS timing model gives `clk_core` a minimum
  period of 1,190.1 ps. A tile that times the block from its models sees
  that. The 47.7 ps come from the flow's timer, which times gates whose
  inputs carry one net as switching together (20.2 ps), and from its
  extraction, which reads about 5% more capacitance than sign-off's on every
  net (27.2 ps on the patch's x1 spares). Neither is special to the patch's
  wires, and on R20b's worst path they cost 0.9 and 6.3 ps
  (`runs/k16_metal_views.rst`). Seven trials of wires alone (K16a to K16g)
  reached -12.5 ps at best: the stall site's spares are used up (13 spills
  between sites). The specification keeps the spare plan that a next base
  needs.
- **Metal checks left open.** The mapping's estimate has no required time
  at a taken flop's data input (review finding MC-3); no capture or pattern
  check exists for the register copies, whose first capture after a shift
  holds shifted values (MC-8). Sign-off's `rtl` check takes the copies' three registers under
  `[[retimed]]` and its `equiv` compares the layout with the patch's own
  netlist; the project's copy proofs and equivalence are what hold the
  copies to the ECO RTL. Antennas on the new wires are not judged (the kit
  has no antenna rules).
- **1 GHz grade.** Signed off (G2), with these left open: the route-stage
  clock trim reads SS alone (GR-2; the means pass at both corners by
  measurement, 1.6 and 1.3 ps); no cap on the SLVT share in the repair
  (GR-5; 7.9% routed, 15.9% at placement); the setup swap stage's take-back
  of swaps on hold paths has never acted on a layout; the rotator class
  moved by about 40 ps between G1 and G2 with the same netlist, and the swap
  stage, not the placement, closes it. The model sessions read hold at FF
  at +3.4 ps, with no driver on the ports (integration notes, section 1 GHz
  speed grade).
- **Scan shift in OpenSTA.** Read flat in OpenSTA with the written shift
  constraints, the views leave 12,629 endpoints (R20b) and 13,154 (grade)
  unconstrained: with `scan_en` held at 1 OpenSTA passes no edge through
  the clock gates, so the registers behind them and the ports whose budgets
  count from such a register are untimed (R20b's `dma_*` ports, every port
  of the grade). Sign-off times them. The integration notes (Checks of the
  views) say how a tile can count those budgets instead. The hand-off
  constraints are unchanged.
- **Column 1's M6 crossings (FR-1).** The wires between the west strip and
  channel A fill M6 over column 1's south SRAM to 80%, and the detailed
  route of R20 closed only on the fourth call of the router.
- **Thin figures.** Worst hold at FF is +5.5 ps (base), +5.3 ps (ECO) and
  +5.4 ps (metal) on the same west input path, just over the +5 ps kept for the tile; the two
  differ only by the register that sign-off takes as the input budget's
  reference (`runs/e2_eco_held_wires.rst`). At FF the two clock
  trees' means are 9.7 ps apart against the own limit of 10 ps, and
  `clk_dma` has a late branch (its skid registers 52 ps after its mean at
  SS). `clk_core`'s 46.8 ps of skew comes from how the SRAM clocks are hung
  on the tree, and is explained, not fixed (`runs/r20_base_closure.rst`).
- **ECO route.** With every other wire held, the patch nets take longer,
  lower routes than E1's (2,834 against 2,604 um on the nets that E2 adds or
  changes), and the ECO needs 42 repair buffers on top of the patch's 51
  gates.
- **ECO size against the estimates.** 51 gates and 4 flops, against the
  requirements' 60 to 90 gates and 3 flops and the plan's 30 to 35 gates;
  nine states need four flops (specification, Functional ECO revision).
- **Mutants.** The survivors (15, 21 and 93 in both revisions, 90 of a
  second ECO draw) are proved equivalent only with `scan_en` low; 21 and 93
  differ with `scan_en` high. The second ECO draw's survivor 109 is proved
  on the DMA unit alone, also with `scan_en` low (`make prove-mutants`:
  proved in 66 s on the base RTL and 56 s with `REVISION=eco`).
- **Checks not run in full.** The drc check judged a draw of 96 of 476
  windows. CI took 27.9 minutes on a clean clone of `df24653` (release
  1.3) with an empty HOME, beside the grade's sign-off on another clone,
  and 22.6 minutes on `348d3a8` (release 1.2.1) alone, against the 20 it
  aims at: 17 steps passed, none failed, each time.
  The GDS holds the SRAMs as empty cells, to be merged at the tile.

## Building and testing

The project needs the sign-off command `signoff` (version 1.6d), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Verilator, Yosys with SymbiYosys and KLayout,
and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `build/` holds
every result and is never committed. Times below are on 8 threads of a
15-core machine.

| Command | What it does |
|---|---|
| `make check` | The test command: function checks of both revisions (lock, design, bench, coverage, mutants), the flow through global placement, equivalence of the placed netlist with the RTL, early sign-off on the placed DEF, the floorplan and spare-cell rules, scan shift and reset-unknown simulations, the ECO layout check's failing cases, all-layer and metal-only (22 minutes on a clean clone with an empty HOME, release commit) |
| `make final` | The base revision from RTL to routed GDS (about 30 minutes) |
| `make eco` | The ECO revision: the ECO RTL synthesized, its patch computed against the base layout and routed into a copy of it (about 10 minutes after `make final`) |
| `make handoff`, `make handoff REVISION=eco`, `make handoff REVISION=metal` | Each revision's hand-off views in `build/handoff/`, `build/eco/handoff/` or `build/metal/handoff/`: GDS, abstract, netlist, constraints of both modes, and a timing model and SPEF at SS, TT and FF (about a minute and a half each; `doc/integration.rst`, read on R20b, E2 and K15) |
| `make signoff` | The three revisions built, the project's own checks of each, then the sign-off command on each (217 minutes on release 1.2's commit `5fd6412`, 8 threads; on release 1.3's, 40 minutes of layouts beforehand and 160 minutes of `make signoff`) |
| `make metal`, `make check-metal` | The metal revision: the patch mapped onto the spare cells (`make metal-patch`, about a minute) and wired and routed into a copy of the base layout (about 3 minutes, 6 with its GDS and reports), and its metal-only check against the base |
| `make signoff-metal` | The metal revision, its own checks (the metal-only ECO check, spares, scan shift, equivalence, the register copies' proofs, the patch's failing cases, spills and shortfall, the GDS masks) and its sign-off (98 minutes from an empty `build/` on release 1.2.1's commit) |
| `make REVISION=1ghz final`, `make signoff-1ghz` | The 1 GHz grade from the ECO RTL into `build/1ghz`, with R20b's pins from its final DEF (about 23 minutes after `make final`), its setup swap stage on the routed layout included (`make REVISION=1ghz swap`); then its own checks (pins against R20b, floorplan, spare case, routed, scan shift, equivalence with the ECO RTL) and its sign-off (`signoff/yelm_vlsu_1ghz.toml`): 111 minutes from an empty `build/` on release 1.3's commit |
| `make handoff REVISION=1ghz`, `make REVISION=1ghz target-slacks` | The grade's hand-off views in `build/1ghz/handoff/` (about a minute; integration notes, section 1 GHz speed grade) and its worst slacks against its own 1.000 ns constraints |
| `make target-slacks` | Worst setup and hold of each clock and port side, at SS and FF in both modes |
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
