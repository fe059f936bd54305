#!/usr/bin/env python3
"""Stand-in views of mdx_part for the top's early runs.

Writes a LEF and a Liberty file for the partition from its RTL ports and the
outline in the partition's flow configuration, until the partition flow has
written its own abstract. The pins follow the partition's pin order on the
north edge (M5), the supply straps its M5 strap pitch, and the Liberty arcs
its port budget. Nothing here is a measured view.
"""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
GROUPS = [["in_*"], ["seq_*"], ["ph_*"], ["cfg_*"],
          ["clk", "rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"],
          ["out_*"], ["st_*"]]
TRACK_PITCH = 0.048
TRACK_OFFSET = 0.012
EDGE_MARGIN = 3.0
GAP_SLOTS = 2

# Arcs from the partition's port budget: 700 ps outside of 943 ps, less the
# setup uncertainty of 28 ps
INSIDE_PS = 215.0
PIN_CAP_FF = 0.6
CONDITIONS = {"slow": (0.63, 100), "typical": (0.7, 25), "fast": (0.77, 0)}
# The budget holds at the slow corner; the other corners scale it as the
# kit's flip-flops scale their clock-to-output
SCALE = {"slow": 1.0, "typical": 0.8, "fast": 0.65}


def ports(rtl):
    code = re.sub(r"//[^\n]*", "", rtl.read_text())
    header = re.search(r"module\s+mdx_part\b.*?\)\s*\(\s*(.*?)\);", code, re.S)
    if not header:
        sys.exit(f"standin_part: no mdx_part port list in {rtl}")
    found = []
    for direction, msb, name in re.findall(
            r"\b(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)", header[1]):
        width = int(msb) + 1 if msb else 1
        bits = [name] if not msb else [f"{name}[{bit}]" for bit in range(width)]
        found.append((direction, name, msb, bits))
    return found


def outline(config):
    text = config.read_text()
    die = re.search(r"DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text)
    core = re.search(r"CORE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text)
    pitch = re.search(r"PDN_STRAP_PITCH\s*=\s*([\d.]+)", text)
    offset = re.search(r"PDN_STRAP_OFFSET\s*=\s*([\d.]+)", text)
    if not (die and core and pitch and offset):
        sys.exit(f"standin_part: DIE_AREA, CORE_AREA or the strap pitch missing from {config}")
    return ([float(value) for value in die.groups()], [float(value) for value in core.groups()],
            float(pitch[1]), float(offset[1]))


def ordered(port_list):
    names, placed = [], set()
    for group in GROUPS:
        members = []
        for pattern in group:
            regex = re.compile("^" + pattern.replace("*", ".*") + "$")
            for _, name, _, bits in port_list:
                if regex.match(name) and name not in placed:
                    placed.add(name)
                    members += bits
        names.append(members)
    missing = [name for _, name, _, _ in port_list if name not in placed]
    if missing:
        sys.exit(f"standin_part: ports in no group: {missing}")
    return names


def write_if_changed(path, text):
    """Keep an unchanged view's time stamp, so that make rebuilds nothing."""
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def write_lef(path, port_list, die, core, strap_pitch, strap_offset):
    width, height = die[2] - die[0], die[3] - die[1]
    direction = {bit: kind for kind, _, _, bits in port_list for bit in bits}
    groups = ordered(port_list)
    count = sum(len(group) for group in groups)
    slots = count + GAP_SLOTS * (len(groups) - 1)
    slot_pitch = (width - 2 * EDGE_MARGIN) / slots
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO mdx_part", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]

    # Place signal pins on M5 tracks, spread along the north edge
    slot = 0
    last = -1.0
    for group in groups:
        for name in group:
            target = EDGE_MARGIN + (slot + 0.5) * slot_pitch
            track = round((target - TRACK_OFFSET) / TRACK_PITCH)
            x = TRACK_OFFSET + track * TRACK_PITCH
            while x <= last:
                x += TRACK_PITCH
            last = x
            use = "CLOCK" if name == "clk" else "SIGNAL"
            lines += [f"  PIN {name}", f"    DIRECTION {direction[name].upper()} ;", f"    USE {use} ;",
                      "    PORT", "      LAYER M5 ;",
                      f"        RECT {x - 0.012:.3f} {height - 0.48:.3f} {x + 0.012:.3f} {height:.3f} ;",
                      "    END", f"  END {name}"]
            slot += 1
        slot += GAP_SLOTS

    # Draw supply straps on M5 over the core height, VDD then VSS in each pitch
    for net, shift in (("VDD", 0.0), ("VSS", 0.192)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;", "    PORT"]
        x = core[0] + strap_offset + shift
        while x + 0.12 < core[2]:
            lines += ["      LAYER M5 ;", f"        RECT {x:.3f} {core[1]:.3f} {x + 0.12:.3f} {core[3] - 1.0:.3f} ;"]
            x += strap_pitch
        lines += ["    END", f"  END {net}"]

    # Block M1 to M5 over the whole outline
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0 0 {width:.3f} {height - 0.6:.3f} ;"]
    lines += ["    LAYER M1 ;", f"      RECT 0 0 {width:.3f} {height:.3f} ;",
              "  END", "END mdx_part", "", "END LIBRARY", ""]
    write_if_changed(path, "\n".join(lines))


def write_lib(path, port_list, corner):
    voltage, temperature = CONDITIONS[corner]
    inside = round(INSIDE_PS * SCALE[corner], 1)
    lines = [f"library (mdx_part_{corner}) {{",
             '  comment : "stand-in view from the port budget, not characterised" ;',
             "  delay_model : table_lookup ;",
             '  time_unit : "1ps" ;', '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;',
             '  pulling_resistance_unit : "1kohm" ;', '  leakage_power_unit : "1nW" ;',
             "  capacitive_load_unit (1, ff) ;",
             "  nom_process : 1 ;", f"  nom_temperature : {temperature} ;", f"  nom_voltage : {voltage} ;",
             f"  operating_conditions (PVT_{corner}) {{ process : 1 ; temperature : {temperature} ; voltage : {voltage} ; }}",
             f"  default_operating_conditions : PVT_{corner} ;",
             "  input_threshold_pct_rise : 50 ;", "  input_threshold_pct_fall : 50 ;",
             "  output_threshold_pct_rise : 50 ;", "  output_threshold_pct_fall : 50 ;",
             "  slew_lower_threshold_pct_rise : 10 ;", "  slew_upper_threshold_pct_rise : 90 ;",
             "  slew_lower_threshold_pct_fall : 10 ;", "  slew_upper_threshold_pct_fall : 90 ;",
             "  slew_derate_from_library : 1 ;",
             "  default_max_transition : 320 ;",
             "  cell (mdx_part) {", "    area : 0 ;", "    interface_timing : true ;",
             "    pg_pin (VDD) { pg_type : primary_power ; voltage_name : VDD ; }",
             "    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : VSS ; }"]
    for direction, name, msb, _ in port_list:
        if msb:
            lines += [f"    bus ({name}) {{", f"      bus_type : {name}_type ;", f"      direction : {direction} ;"]
        else:
            lines += [f"    pin ({name}) {{", f"      direction : {direction} ;"]
        if name == "clk":
            lines += [f"      capacitance : {PIN_CAP_FF} ;", "      clock : true ;"]
        elif direction == "input":
            lines += [f"      capacitance : {PIN_CAP_FF} ;"]
            for kind in ("setup_rising", "hold_rising"):
                value = inside if kind == "setup_rising" else 0.0
                lines += ["      timing () {", '        related_pin : "clk" ;', f"        timing_type : {kind} ;",
                          f'        rise_constraint (scalar) {{ values ("{value}") ; }}',
                          f'        fall_constraint (scalar) {{ values ("{value}") ; }}', "      }"]
        else:
            lines += ["      max_capacitance : 20 ;",
                      "      timing () {", '        related_pin : "clk" ;', "        timing_type : rising_edge ;",
                      f'        cell_rise (scalar) {{ values ("{inside}") ; }}',
                      f'        cell_fall (scalar) {{ values ("{inside}") ; }}',
                      '        rise_transition (scalar) { values ("20") ; }',
                      '        fall_transition (scalar) { values ("20") ; }', "      }"]
        lines += ["    }"]
    lines += ["  }"]
    types = {(name, int(msb)) for _, name, msb, _ in port_list if msb}
    type_lines = [f"  type ({name}_type) {{ base_type : array ; data_type : bit ; bit_width : {msb + 1} ; "
                  f"bit_from : {msb} ; bit_to : 0 ; downto : true ; }}" for name, msb in sorted(types)]
    lines[lines.index("  cell (mdx_part) {"):lines.index("  cell (mdx_part) {")] = type_lines
    lines += ["}", ""]
    write_if_changed(path, "\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    port_list = ports(ROOT / "rtl/mdx_part.sv")
    die, core, strap_pitch, strap_offset = outline(ROOT / "flow/mdx_part/config.mk")
    write_lef(args.out / "mdx_part.lef", port_list, die, core, strap_pitch, strap_offset)
    for corner in ("slow", "typical", "fast"):
        write_lib(args.out / f"mdx_part_{corner}.lib", port_list, corner)
    print(f"standin_part: {sum(len(bits) for *_, bits in port_list)} pins, "
          f"outline {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, views in {args.out}")


if __name__ == "__main__":
    main()
