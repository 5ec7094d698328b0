#!/usr/bin/env python3
"""Writes a small base layout and an ECO layout of it with planted faults.

usage: make_defs.py OUT_FOLDER

The ECO layout moves one SRAM and turns another, shifts a supply strap,
adds 401 inverters, hangs a new flop on a new clock buffer (stitched into
the chain), leaves another new flop, on the base leaf, out of every chain,
hangs a third new flop on the leaf behind the clock gate (stitched into the
chain), and moves one wire segment of the ungated clock leaf net.
"""
import os
import sys

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 300000 ) ;
"""
FLOP = "SDFHx1_ASAP7_75t_R"


def write(path, components, nets, wires, strap_x):
    lines = [HEADER, f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, orient in components:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    ports = ["clk_core", "clk_dma", "scan_en", "scan_in[0]", "scan_out[0]", "scan_in[1]", "scan_out[1]", "gate_enable"]
    lines.append(f"PINS {len(ports)} ;")
    for index, port in enumerate(ports):
        direction = "OUTPUT" if port.startswith("scan_out") else "INPUT"
        lines.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( {20000 + 2000 * index} 0 ) N ;")
    lines.append("END PINS")
    lines.append("SPECIALNETS 2 ;")
    lines.append(f"    - VDD ( * VDD ) + USE POWER + ROUTED M7 544 + SHAPE STRIPE ( {strap_x} 0 ) ( * 300000 ) ;")
    lines.append("    - VSS ( * VSS ) + USE GROUND + ROUTED M7 544 + SHAPE STRIPE ( 20800 0 ) ( * 300000 ) ;")
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(nets)} ;")
    for name, pins in nets.items():
        statement = f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins)
        if name in wires:
            statement += " + USE CLOCK\n      + ROUTED " + "\n      NEW ".join(wires[name])
        else:
            statement += " + USE SIGNAL"
        lines.append(statement + " ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    srams = [(f"sram_{index}", "fakeram_256x128", 17280 + 48000 * (index % 4), 10800 + 86400 * (index // 4), "N")
             for index in range(12)]
    logic = [("clock_leaf", "BUFx4_ASAP7_75t_R", 40000, 20000, "N"),
             ("clock_gate", "ICGx1_ASAP7_75t_R", 40000, 23780, "N"),
             ("gated_leaf", "BUFx4_ASAP7_75t_R", 40000, 24860, "N"),
             ("dma_leaf", "BUFx4_ASAP7_75t_R", 110000, 20000, "N"),
             ("dma_flop", FLOP, 111000, 21080, "N")]
    logic += [(f"flop_{index}", FLOP, 41000 + 1500 * index, 21080, "N") for index in range(4)]
    logic += [(f"flop_{index}", FLOP, 41000 + 1500 * (index - 4), 25940, "N") for index in range(4, 6)]
    nets = {
        "clk_core": [("PIN", "clk_core"), ("clock_leaf", "A"), ("clock_gate", "CLK")],
        "clock_leaf_net": [("clock_leaf", "Y")] + [(f"flop_{index}", "CLK") for index in range(4)],
        "gate_enable": [("PIN", "gate_enable"), ("clock_gate", "ENA")],
        "gated_clock": [("clock_gate", "GCLK"), ("gated_leaf", "A")],
        "gated_leaf_net": [("gated_leaf", "Y"), ("flop_4", "CLK"), ("flop_5", "CLK")],
        "clk_dma": [("PIN", "clk_dma"), ("dma_leaf", "A")],
        "dma_leaf_net": [("dma_leaf", "Y"), ("dma_flop", "CLK")],
        "scan_en": [("PIN", "scan_en"), ("clock_gate", "SE"), ("dma_flop", "SE")]
        + [(f"flop_{index}", "SE") for index in range(6)],
        "scan_in_0": [("PIN", "scan_in[0]"), ("flop_0", "SI")],
        "q0": [("flop_0", "QN"), ("flop_1", "SI")],
        "q1": [("flop_1", "QN"), ("flop_2", "SI")],
        "q2": [("flop_2", "QN"), ("flop_3", "SI")],
        "q3": [("flop_3", "QN"), ("flop_4", "SI")],
        "q4": [("flop_4", "QN"), ("flop_5", "SI")],
        "q5": [("flop_5", "QN"), ("PIN", "scan_out[0]")],
        "scan_in_1": [("PIN", "scan_in[1]"), ("dma_flop", "SI")],
        "dma_q": [("dma_flop", "QN"), ("PIN", "scan_out[1]")],
    }
    wires = {
        "clk_core": ["M5 ( 20000 0 ) ( * 20300 )", "M4 ( 20000 20300 ) ( 40100 * )", "M3 ( 40100 20300 ) ( * 23900 )"],
        "clock_leaf_net": ["M4 ( 40500 20500 ) ( 45700 * )", "M3 ( 41200 20500 ) ( * 21200 )",
                           "M3 ( 44200 20500 ) ( * 21200 )"],
        "gated_clock": ["M3 ( 40400 23900 ) ( * 24900 )"],
        "gated_leaf_net": ["M4 ( 40500 26000 ) ( 42700 * )"],
        "clk_dma": ["M5 ( 22000 0 ) ( * 20300 )", "M4 ( 22000 20300 ) ( 110100 * )"],
        "dma_leaf_net": ["M4 ( 110500 20500 ) ( 111200 * )"],
    }
    write(os.path.join(folder, "base.def"), srams + logic, nets, wires, 10000)

    # Planted faults
    srams[1] = srams[1][:2] + (srams[1][2] + 2160,) + srams[1][3:]
    srams[2] = srams[2][:4] + ("FN",)
    logic += [(f"extra_{index}", "INVx1_ASAP7_75t_R", 60000 + 162 * (index % 200), 30000 + 270 * (index // 200), "N")
              for index in range(401)]
    logic += [("new_leaf", "BUFx4_ASAP7_75t_R", 45000, 20000, "N"),
              ("new_flop_on_new_leaf", FLOP, 46000, 21350, "FS"),
              ("new_flop_off_chain", FLOP, 48000, 21350, "FS"),
              ("new_flop_behind_gate", FLOP, 44000, 25940, "N")]
    nets["clk_core"].append(("new_leaf", "A"))
    nets["new_leaf_net"] = [("new_leaf", "Y"), ("new_flop_on_new_leaf", "CLK")]
    nets["clock_leaf_net"].append(("new_flop_off_chain", "CLK"))
    nets["gated_leaf_net"].append(("new_flop_behind_gate", "CLK"))
    nets["scan_en"] += [("new_flop_on_new_leaf", "SE"), ("new_flop_off_chain", "SE"), ("new_flop_behind_gate", "SE")]
    nets["q1"] = [("flop_1", "QN"), ("new_flop_on_new_leaf", "SI")]
    nets["new_q"] = [("new_flop_on_new_leaf", "QN"), ("flop_2", "SI")]
    nets["off_chain_q"] = [("new_flop_off_chain", "QN"), ("new_flop_off_chain", "SI")]
    nets["q4"] = [("flop_4", "QN"), ("new_flop_behind_gate", "SI")]
    nets["gated_q"] = [("new_flop_behind_gate", "QN"), ("flop_5", "SI")]
    wires["clock_leaf_net"][2] = "M3 ( 44254 20500 ) ( * 21200 )"
    wires["gated_leaf_net"].append("M3 ( 44200 26000 ) ( * 26100 )")
    write(os.path.join(folder, "eco.def"), srams + logic, nets, wires, 10216)


if __name__ == "__main__":
    main()
