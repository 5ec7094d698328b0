#!/usr/bin/env python3
"""Writes a small base layout, a metal-only ECO of it, and copies of that ECO with one planted fault each.

usage: make_defs.py OUT_FOLDER

The ECO (metal.def) lifts a spare NAND2's inputs and a spare flop's data
input off their tie net, wires them to base nets and to one new net on M1 to
M3, and trims the tie net's wire; it changes nothing else. Each fault file
bad_<fault>.def is that ECO with one fault more: a cell added, a filler
removed, a cell resized, moved or turned, a spare renamed, a clock wire
moved, a supply strap moved, a wire on M8, a flop put into a chain, the
spare flop on the gated clock leaf taken as well, the spare flop on the
clk_dma leaf taken, listed or not (its output reaches its chain through a
hold buffer), and a spare flop taken that the patch does not list. Beside
each layout, patch_<name>.json is the patch's description that lists its
taken spare flops; the faults of the list itself (a listed flop left on its
tie, a listed gate, an old format, a garbled file and no file) go with a
copy of the ECO.
"""
import copy
import json
import os
import sys

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 300000 ) ;
VIAS 1 ;
    - via7_8_case + VIARULE M8_M7 + CUTSIZE 32 32 + LAYERS M7 V7 M8 + CUTSPACING 82 82 + ENCLOSURE 28 0 11 43 + ROWCOL 2 2 ;
END VIAS
"""
FLOP = "SDFHx1_ASAP7_75t_R"
PATCH_FORMAT = "yelm-metal-patch 2"
PORTS = ["clk_core", "clk_dma", "scan_en", "scan_in[0]", "scan_out[0]", "scan_in[1]", "scan_out[1]", "gate_enable", "data_in"]


def base_layout():
    components = [("sram_0", "fakeram_256x128", 17280, 10800, "N"), ("sram_1", "fakeram_256x128", 17280, 150000, "N"),
                  ("clock_leaf", "BUFx4_ASAP7_75t_R", 40000, 20000, "N"),
                  ("clock_gate", "ICGx1_ASAP7_75t_R", 40000, 23780, "N"),
                  ("gated_leaf", "BUFx4_ASAP7_75t_R", 40000, 24860, "N"),
                  ("dma_leaf", "BUFx4_ASAP7_75t_R", 110000, 20000, "N"),
                  ("dma_flop", FLOP, 111000, 21080, "N"),
                  ("logic_inv", "INVx1_ASAP7_75t_R", 50000, 20000, "N"),
                  ("logic_nand", "NAND2x1_ASAP7_75t_R", 50500, 20000, "N"),
                  ("spare_stall_tie0", "TIELOx1_ASAP7_75t_R", 56000, 21620, "N"),
                  ("spare_stall_nand0", "NAND2x1_ASAP7_75t_R", 56270, 21620, "N"),
                  ("spare_stall_inv0", "INVx1_ASAP7_75t_R", 56702, 21620, "N"),
                  ("spare_stall_flop0", FLOP, 56000, 21890, "FS"),
                  ("spare_stall_flop1", FLOP, 44000, 25940, "N"),
                  ("spare_stall_flop3", FLOP, 58000, 21890, "FS"),
                  ("spare_bridge_tie0", "TIELOx1_ASAP7_75t_R", 112500, 20810, "N"),
                  ("spare_bridge_flop0", FLOP, 112500, 21080, "N"),
                  ("hold_scan_buffer", "BUFx2_ASAP7_75t_R", 114500, 21080, "N"),
                  ("TAP_TAPCELL_ROW_0", "TAPCELL_ASAP7_75t_R", 1080, 20000, "N")]
    components += [(f"flop_{index}", FLOP, 41000 + 1500 * index, 21080, "N") for index in range(4)]
    components += [(f"flop_{index}", FLOP, 41000 + 1500 * (index - 4), 25940, "N") for index in range(4, 6)]
    components += [(f"FILLER_0_{index}", "FILLER_ASAP7_75t_R", 57000 + 108 * index, 21620, "N") for index in range(4)]
    components += [("FILLER_0_4", "FILLERxp5_ASAP7_75t_R", 57432, 21620, "N")]

    # Pins and wires of each net
    nets = {
        "clk_core": ([("PIN", "clk_core"), ("clock_leaf", "A"), ("clock_gate", "CLK")],
                     ["M5 ( 20000 0 ) ( * 20300 )", "M4 ( 20000 20300 ) ( 40100 * )", "M3 ( 40100 20300 ) ( * 23900 )",
                      "M4 ( 40100 20300 ) VIA34", "M5 ( 20000 20300 ) VIA45"]),
        "clock_leaf_net": ([("clock_leaf", "Y")] + [(f"flop_{index}", "CLK") for index in range(4)]
                           + [("spare_stall_flop0", "CLK"), ("spare_stall_flop3", "CLK")],
                           ["M4 ( 40500 20500 ) ( 58500 * )", "M3 ( 41200 20500 ) ( * 21200 )",
                            "M3 ( 44200 20500 ) ( * 21200 )", "M3 ( 56500 20500 ) ( * 22000 )",
                            "M3 ( 58500 20500 ) ( * 22000 )"]),
        "gate_enable": ([("PIN", "gate_enable"), ("clock_gate", "ENA")], ["M4 ( 34000 0 ) ( * 23800 )"]),
        "gated_clock": ([("clock_gate", "GCLK"), ("gated_leaf", "A")], ["M3 ( 40400 23900 ) ( * 24900 )"]),
        "gated_leaf_net": ([("gated_leaf", "Y"), ("flop_4", "CLK"), ("flop_5", "CLK"), ("spare_stall_flop1", "CLK")],
                           ["M4 ( 40500 26000 ) ( 44300 * )"]),
        "clk_dma": ([("PIN", "clk_dma"), ("dma_leaf", "A")], ["M5 ( 22000 0 ) ( * 20300 )", "M4 ( 22000 20300 ) ( 110100 * )"]),
        "dma_leaf_net": ([("dma_leaf", "Y"), ("dma_flop", "CLK"), ("spare_bridge_flop0", "CLK")],
                         ["M4 ( 110500 20500 ) ( 112700 * )"]),
        "scan_en": ([("PIN", "scan_en"), ("clock_gate", "SE"), ("dma_flop", "SE"), ("spare_stall_flop0", "SE"),
                     ("spare_stall_flop1", "SE"), ("spare_stall_flop3", "SE"), ("spare_bridge_flop0", "SE")]
                    + [(f"flop_{index}", "SE") for index in range(6)],
                    ["M4 ( 24000 0 ) ( * 22000 )"]),
        "data_in": ([("PIN", "data_in"), ("logic_inv", "A")], ["M4 ( 36000 0 ) ( * 20100 )", "M4 ( 36000 20100 ) ( 50100 * )"]),
        "data_n": ([("logic_inv", "Y"), ("logic_nand", "A"), ("flop_0", "D")],
                   ["M2 ( 41100 20100 ) ( 50200 * )", "M1 ( 50200 20100 ) VIA12", "M2 ( 50200 20100 ) VIA23"]),
        "logic_y": ([("logic_nand", "Y"), ("flop_1", "D")], ["M2 ( 42600 20200 ) ( 50700 * )", "M1 ( 50700 20200 ) VIA12"]),
        "spare_stall_low0": ([("spare_stall_tie0", "L"), ("spare_stall_nand0", "A"), ("spare_stall_nand0", "B"),
                              ("spare_stall_inv0", "A"), ("spare_stall_flop0", "D"), ("spare_stall_flop1", "D"),
                              ("spare_stall_flop3", "D"), ("logic_nand", "B")],
                             ["M2 ( 56000 21700 ) ( 58100 * )", "M1 ( 56000 21700 ) VIA12", "M1 ( 56300 21700 ) VIA12",
                              "M1 ( 56800 21700 ) VIA12", "M3 ( 56000 21700 ) ( * 25900 )", "M2 ( 56000 21700 ) VIA23",
                              "M2 ( 44100 25900 ) ( 56000 * )", "M2 ( 56000 25900 ) VIA23", "M1 ( 58100 21700 ) VIA12"]),
        "spare_bridge_low0": ([("spare_bridge_tie0", "L"), ("spare_bridge_flop0", "D")],
                              ["M2 ( 112600 20900 ) ( * 21200 )", "M1 ( 112600 20900 ) VIA12", "M1 ( 112600 21200 ) VIA12"]),
        "scan_in_0": ([("PIN", "scan_in[0]"), ("flop_0", "SI")], ["M4 ( 26000 0 ) ( * 21100 )"]),
        "q0": ([("flop_0", "QN"), ("flop_1", "SI")], ["M2 ( 41500 21200 ) ( 42500 * )"]),
        "q1": ([("flop_1", "QN"), ("flop_2", "SI")], ["M2 ( 43000 21200 ) ( 44000 * )"]),
        "q2": ([("flop_2", "QN"), ("flop_3", "SI")], ["M2 ( 44500 21200 ) ( 45500 * )"]),
        "q3": ([("flop_3", "QN"), ("spare_stall_flop0", "SI")], ["M2 ( 46000 21200 ) ( 56100 * )"]),
        "spare_stall_flop0_qn": ([("spare_stall_flop0", "QN"), ("spare_stall_flop3", "SI")],
                                 ["M2 ( 56600 22000 ) ( 58100 * )"]),
        "spare_stall_flop3_qn": ([("spare_stall_flop3", "QN"), ("flop_4", "SI")],
                                 ["M3 ( 58600 22000 ) ( * 26000 )", "M2 ( 41100 26000 ) ( 58600 * )"]),
        "q4": ([("flop_4", "QN"), ("flop_5", "SI")], ["M2 ( 41500 26100 ) ( 42500 * )"]),
        "q5": ([("flop_5", "QN"), ("spare_stall_flop1", "SI")], ["M2 ( 43000 26100 ) ( 44000 * )"]),
        "spare_stall_flop1_qn": ([("spare_stall_flop1", "QN"), ("PIN", "scan_out[0]")], ["M4 ( 44600 0 ) ( * 26000 )"]),
        "scan_in_1": ([("PIN", "scan_in[1]"), ("dma_flop", "SI")], ["M4 ( 28000 0 ) ( * 21100 )"]),
        "dma_q": ([("dma_flop", "QN"), ("spare_bridge_flop0", "SI")], ["M2 ( 111500 21100 ) ( 112600 * )"]),
        "spare_bridge_flop0_qn": ([("spare_bridge_flop0", "QN"), ("hold_scan_buffer", "A")],
                                  ["M2 ( 113000 21200 ) ( 114600 * )"]),
        "hold_scan_net": ([("hold_scan_buffer", "Y"), ("PIN", "scan_out[1]")], ["M4 ( 114800 0 ) ( * 21100 )"]),
    }
    supply = {"VDD": ["M7 544 + SHAPE STRIPE ( 10000 0 ) ( * 300000 )",
                      "M8 1600 + SHAPE STRIPE ( 0 30000 ) ( 200000 * )",
                      "M7 0 + SHAPE STRIPE ( 10000 30000 ) via7_8_case"],
              "VSS": ["M7 544 + SHAPE STRIPE ( 20800 0 ) ( * 300000 )",
                      "M8 1600 + SHAPE STRIPE ( 0 60000 ) ( 200000 * )",
                      "M7 0 + SHAPE STRIPE ( 20800 60000 ) via7_8_case"]}
    return {"components": components, "nets": nets, "supply": supply}


def write(path, layout):
    lines = [HEADER, f"COMPONENTS {len(layout['components'])} ;"]
    for name, master, x, y, orient in layout["components"]:
        status = "FIXED" if name.startswith(("spare_", "sram_", "TAP_")) else "PLACED"
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(PORTS)} ;")
    for index, port in enumerate(PORTS):
        direction = "OUTPUT" if port.startswith("scan_out") else "INPUT"
        net = next(name for name, (pins, _) in layout["nets"].items() if ("PIN", port) in pins)
        lines.append(f"    - {port} + NET {net} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( {20000 + 2000 * index} 0 ) N ;")
    lines.append("END PINS")
    lines.append(f"SPECIALNETS {len(layout['supply'])} ;")
    for name, wires in layout["supply"].items():
        use = "POWER" if name == "VDD" else "GROUND"
        lines.append(f"    - {name} ( * {name} ) + USE {use}\n      + ROUTED " + "\n      NEW ".join(wires) + " ;")
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(layout['nets'])} ;")
    for name, (pins, wires) in layout["nets"].items():
        use = "CLOCK" if name in ("clk_core", "clock_leaf_net", "gated_clock", "gated_leaf_net", "clk_dma",
                                  "dma_leaf_net") else "SIGNAL"
        statement = f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + f" + USE {use}"
        if wires:
            statement += "\n      + ROUTED " + "\n      NEW ".join(wires)
        lines.append(statement + " ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def move_pin(nets, instance, pin, to):
    for pins, _ in nets.values():
        if (instance, pin) in pins:
            pins.remove((instance, pin))
    nets[to][0].append((instance, pin))


def metal_eco(base):
    """The spare NAND2 between data_n and q0, driving the spare flop's data input."""
    layout = copy.deepcopy(base)
    nets = layout["nets"]
    nets["metal_n0"] = ([], ["M1 ( 56400 21800 ) VIA12", "M2 ( 56400 21800 ) ( 56500 * )", "M2 ( 56500 21800 ) VIA23",
                             "M3 ( 56500 21800 ) ( * 22100 )", "M2 ( 56500 22100 ) VIA23", "M2 ( 56100 22100 ) ( 56500 * )",
                             "M1 ( 56100 22100 ) VIA12"])
    move_pin(nets, "spare_stall_nand0", "Y", "metal_n0")
    move_pin(nets, "spare_stall_flop0", "D", "metal_n0")
    move_pin(nets, "spare_stall_nand0", "A", "data_n")
    move_pin(nets, "spare_stall_nand0", "B", "q0")
    nets["data_n"][1].extend(["M3 ( 50200 20100 ) ( * 21500 )", "M2 ( 50200 21500 ) VIA23",
                              "M2 ( 50200 21500 ) ( 56250 * )", "M1 ( 56250 21500 ) VIA12"])
    nets["q0"][1].extend(["M2 ( 42500 21200 ) VIA23", "M3 ( 42500 21200 ) ( * 21300 )", "M2 ( 42500 21300 ) VIA23",
                          "M2 ( 42500 21300 ) ( 56350 * )", "M1 ( 56350 21300 ) VIA12"])
    # Tie net trimmed to the pins it keeps
    nets["spare_stall_low0"][1].remove("M1 ( 56300 21700 ) VIA12")
    return layout


def component(layout, name):
    return next(index for index, entry in enumerate(layout["components"]) if entry[0] == name)


def patch(*flops):
    """The patch's description as the check reads it: its format, the spare flops taken and no base load moved."""
    entries = [{"instance": name, "register": register, "d": d, "d_was": d_was, "qn": f"{name}_qn"}
               for name, register, d, d_was in flops]
    return {"format": PATCH_FORMAT, "flops": entries, "moves": []}


METAL_FLOP = ("spare_stall_flop0", "guard_q", "metal_n0", "spare_stall_low0")


def faults(metal):
    """Each fault's layout, and its patch description where the ECO's own does not serve it.

    A description is a dict written as JSON, a string written as it is, or
    None for no file at all.
    """
    cases = {}
    patches = {}

    layout = copy.deepcopy(metal)
    layout["components"].append(("extra_buffer", "BUFx2_ASAP7_75t_R", 60000, 21620, "N"))
    cases["added_cell"] = layout

    layout = copy.deepcopy(metal)
    del layout["components"][component(layout, "FILLER_0_3")]
    cases["removed_filler"] = layout

    layout = copy.deepcopy(metal)
    index = component(layout, "logic_inv")
    layout["components"][index] = layout["components"][index][:1] + ("INVx2_ASAP7_75t_R",) + layout["components"][index][2:]
    cases["resized_cell"] = layout

    layout = copy.deepcopy(metal)
    index = component(layout, "logic_nand")
    name, master, x, y, orient = layout["components"][index]
    layout["components"][index] = (name, master, x + 216, y, orient)
    cases["moved_cell"] = layout

    layout = copy.deepcopy(metal)
    index = component(layout, "TAP_TAPCELL_ROW_0")
    layout["components"][index] = layout["components"][index][:4] + ("FN",)
    cases["turned_cell"] = layout

    layout = copy.deepcopy(metal)
    index = component(layout, "spare_stall_inv0")
    layout["components"][index] = ("guard_inv",) + layout["components"][index][1:]
    pins = layout["nets"]["spare_stall_low0"][0]
    pins[pins.index(("spare_stall_inv0", "A"))] = ("guard_inv", "A")
    cases["renamed_spare"] = layout

    layout = copy.deepcopy(metal)
    wires = layout["nets"]["clock_leaf_net"][1]
    wires[wires.index("M3 ( 44200 20500 ) ( * 21200 )")] = "M3 ( 44254 20500 ) ( * 21200 )"
    cases["moved_clock_wire"] = layout

    layout = copy.deepcopy(metal)
    layout["supply"]["VDD"][0] = "M7 544 + SHAPE STRIPE ( 10216 0 ) ( * 300000 )"
    cases["moved_supply_strap"] = layout

    layout = copy.deepcopy(metal)
    layout["nets"]["data_n"][1].extend(["M7 ( 50200 20100 ) VIA78", "M8 ( 50200 20100 ) ( 90000 * )"])
    cases["wire_on_m8"] = layout

    layout = copy.deepcopy(metal)
    layout["components"].append(("extra_flop", FLOP, 44000, 21080, "N"))
    nets = layout["nets"]
    nets["clock_leaf_net"][0].append(("extra_flop", "CLK"))
    nets["scan_en"][0].append(("extra_flop", "SE"))
    nets["data_in"][0].append(("extra_flop", "D"))
    nets["q1"] = ([("flop_1", "QN"), ("extra_flop", "SI")], nets["q1"][1])
    nets["extra_q"] = ([("extra_flop", "QN"), ("flop_2", "SI")], [])
    cases["flop_in_chain"] = layout

    # Listed, so that only its gated leaf fails
    layout = copy.deepcopy(metal)
    move_pin(layout["nets"], "spare_stall_flop1", "D", "metal_n0")
    layout["nets"]["metal_n0"][1].extend(["M3 ( 56100 22100 ) ( * 26000 )", "M2 ( 56100 26000 ) VIA23",
                                          "M2 ( 44100 26000 ) ( 56100 * )", "M1 ( 44100 26000 ) VIA12"])
    cases["gated_spare_flop"] = layout
    patches["gated_spare_flop"] = patch(METAL_FLOP, ("spare_stall_flop1", "guard_copy_q", "metal_n0", "spare_stall_low0"))

    # The clk_dma spare's output feeds a hold buffer, so its function reads
    # as a base register's; the list names it all the same
    layout = copy.deepcopy(metal)
    move_pin(layout["nets"], "spare_bridge_flop0", "D", "data_n")
    layout["nets"]["data_n"][1].extend(["M4 ( 50200 21500 ) ( 112600 * )", "M3 ( 112600 21500 ) VIA34",
                                        "M2 ( 112600 21500 ) VIA23", "M1 ( 112600 21500 ) VIA12"])
    layout["nets"]["spare_bridge_low0"][1].remove("M1 ( 112600 21200 ) VIA12")
    cases["spare_flop_feeds_logic"] = layout
    patches["spare_flop_feeds_logic"] = patch(METAL_FLOP, ("spare_bridge_flop0", "guard_dma_q", "data_n", "spare_bridge_low0"))

    # The same layout, with the spare neither listed nor its data input moved
    cases["unlisted_flop_feeds_logic"] = copy.deepcopy(layout)

    # Taken on a good leaf, but left off the list
    layout = copy.deepcopy(metal)
    move_pin(layout["nets"], "spare_stall_flop3", "D", "metal_n0")
    layout["nets"]["metal_n0"][1].extend(["M2 ( 56500 22100 ) ( 58100 * )", "M1 ( 58100 22100 ) VIA12"])
    layout["nets"]["spare_stall_low0"][1].remove("M1 ( 58100 21700 ) VIA12")
    cases["unlisted_spare_flop"] = layout

    # Faults of the list alone, on the ECO as it is
    cases["listed_flop_on_tie"] = copy.deepcopy(metal)
    patches["listed_flop_on_tie"] = patch(METAL_FLOP, ("spare_stall_flop3", "guard_copy_q", "metal_n0", "spare_stall_low0"))
    cases["listed_gate"] = copy.deepcopy(metal)
    patches["listed_gate"] = patch(METAL_FLOP, ("spare_stall_inv0", "guard_copy_q", "metal_n0", "spare_stall_low0"))
    cases["old_patch_format"] = copy.deepcopy(metal)
    patches["old_patch_format"] = dict(patch(METAL_FLOP), format="yelm-metal-patch 1")
    cases["garbled_patch"] = copy.deepcopy(metal)
    patches["garbled_patch"] = json.dumps(patch(METAL_FLOP))[:40]
    cases["missing_patch"] = copy.deepcopy(metal)
    patches["missing_patch"] = None
    return cases, patches


def write_patch(path, description):
    if os.path.exists(path):
        os.remove(path)
    if description is None:
        return
    with open(path, "w") as stream:
        stream.write(description if isinstance(description, str) else json.dumps(description, indent=1) + "\n")


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    base = base_layout()
    metal = metal_eco(base)
    write(os.path.join(folder, "base.def"), base)
    write(os.path.join(folder, "metal.def"), metal)
    write_patch(os.path.join(folder, "patch_base.json"), patch())
    write_patch(os.path.join(folder, "patch_metal.json"), patch(METAL_FLOP))
    cases, patches = faults(metal)
    for name, layout in cases.items():
        write(os.path.join(folder, f"bad_{name}.def"), layout)
        write_patch(os.path.join(folder, f"patch_{name}.json"), patches.get(name, patch(METAL_FLOP)))


if __name__ == "__main__":
    main()
