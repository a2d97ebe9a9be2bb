# Provisional slow tile views
import sys
from pathlib import Path

# tile ports as the interface guide lists them
PORTS = [
    ("clk", 1, "input"),
    ("rst_n", 1, "input"),
    ("scan_en", 1, "input"),
    ("scan_in", 4, "input"),
    ("scan_out", 4, "output"),
    ("wr_valid", 1, "input"),
    ("wr_src1_valid", 1, "input"),
    ("wr_src1_tag", 8, "input"),
    ("wr_src1_ready", 1, "input"),
    ("wr_src2_valid", 1, "input"),
    ("wr_src2_tag", 8, "input"),
    ("wr_src2_ready", 1, "input"),
    ("wr_dst_valid", 1, "input"),
    ("wr_dst_tag", 8, "input"),
    ("wr_class", 2, "input"),
    ("wr_age", 9, "input"),
    ("wr_payload", 64, "input"),
    ("wk_valid", 8, "input"),
    ("wk_tag", 64, "input"),
    ("fl_valid", 1, "input"),
    ("fl_age", 9, "input"),
    ("gr_valid", 1, "input"),
    ("gr_accept", 2, "input"),
    ("cd_valid", 2, "output"),
    ("cd_src1_tag", 16, "output"),
    ("cd_src2_tag", 16, "output"),
    ("cd_dst_valid", 2, "output"),
    ("cd_dst_tag", 16, "output"),
    ("cd_class", 4, "output"),
    ("cd_age", 18, "output"),
    ("cd_payload", 128, "output"),
    ("cr_free", 5, "output"),
]

# M5 grid of the kit and the tile's supply stripes
TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048
PIN_WIDTH = 0.024
PIN_LENGTH = 0.384
STRIPE_WIDTH = 0.12
STRIPE_SPACING = 0.072
STRIPE_PITCH = 5.4
STRIPE_OFFSET = 0.3
STRIPE_CLEARANCE = 0.1

# Give the wakeup inputs a late budget because the tile compares them unregistered.
SETUP_PS = {"wk_": 600.0}
DEFAULT_SETUP_PS = 80.0
HOLD_PS = 20.0
CLOCK_TO_OUTPUT_PS = 90.0
INPUT_CAP_FF = 1.0


def bits():
    for name, width, direction in PORTS:
        if width == 1:
            yield name, name, direction
        else:
            for index in range(width):
                yield name, f"{name}[{index}]", direction


def stripe_spans(width):
    spans = []
    x = STRIPE_OFFSET
    while x + 2 * STRIPE_WIDTH + STRIPE_SPACING < width:
        vdd = (x, x + STRIPE_WIDTH)
        vss = (x + STRIPE_WIDTH + STRIPE_SPACING, x + 2 * STRIPE_WIDTH + STRIPE_SPACING)
        spans.append(("VDD", vdd))
        spans.append(("VSS", vss))
        x += STRIPE_PITCH
    return spans


def pin_positions(count, width, stripes):
    # Keep the M5 tracks that clear every stripe, then spread the pins evenly over them.
    tracks = []
    x = TRACK_OFFSET
    while x < width - 0.5:
        if x > 0.5 and all(x + PIN_WIDTH / 2 + STRIPE_CLEARANCE < low or x - PIN_WIDTH / 2 - STRIPE_CLEARANCE > high
                           for _, (low, high) in stripes):
            tracks.append(x)
        x += TRACK_PITCH
    if len(tracks) < count:
        sys.exit(f"provisional tile: {count} pins need more than {len(tracks)} free M5 tracks")
    step = len(tracks) / count
    return [tracks[int(step * index + step / 2)] for index in range(count)]


def write_lef(path, width, height):
    stripes = stripe_spans(width)
    pins = list(bits())
    positions = pin_positions(len(pins), width, stripes)
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO slow_tile",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN slow_tile 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for (_, bit, direction), x in zip(pins, positions):
        use = "CLOCK" if bit == "clk" else "SIGNAL"
        lines += [
            f"  PIN {bit}",
            f"    DIRECTION {direction.upper()} ;",
            f"    USE {use} ;",
            "    PORT",
            "      LAYER M5 ;",
            f"        RECT {x - PIN_WIDTH / 2:.3f} 0.000 {x + PIN_WIDTH / 2:.3f} {PIN_LENGTH:.3f} ;",
            "    END",
            f"  END {bit}",
        ]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M5 ;"]
        for stripe_net, (low, high) in stripes:
            if stripe_net == net:
                lines.append(f"        RECT {low:.3f} 0.600 {high:.3f} {height - 0.6:.3f} ;")
        lines += ["    END", f"  END {net}"]
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["  END", "END slow_tile", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def pin_group(header, name, bit, direction, indent):
    lines = [f"{header} {{", f"  direction : {direction};", '  related_power_pin : "VDD";', '  related_ground_pin : "VSS";']
    if bit == "clk":
        lines += ["  clock : true;", f"  capacitance : {4 * INPUT_CAP_FF:.2f};"]
    elif direction == "input":
        setup = next((value for prefix, value in SETUP_PS.items() if name.startswith(prefix)), DEFAULT_SETUP_PS)
        lines += [f"  capacitance : {INPUT_CAP_FF:.2f};", "  max_transition : 320;"]
        for timing_type, value in (("setup_rising", setup), ("hold_rising", HOLD_PS)):
            lines += ["  timing () {", '    related_pin : "clk";', f"    timing_type : {timing_type};"]
            for group in ("rise_constraint", "fall_constraint"):
                lines += [f"    {group} (scalar) {{", f'      values ("{value:.1f}");', "    }"]
            lines.append("  }")
    else:
        lines += ["  max_capacitance : 60;", "  timing () {", '    related_pin : "clk";', "    timing_type : rising_edge;"]
        for group in ("cell_rise", "cell_fall"):
            lines += [f"    {group} (scalar) {{", f'      values ("{CLOCK_TO_OUTPUT_PS:.1f}");', "    }"]
        for group in ("rise_transition", "fall_transition"):
            lines += [f"    {group} (scalar) {{", '      values ("30.0");', "    }"]
        lines.append("  }")
    lines.append("}")
    return [indent + line for line in lines]


def write_liberty(path, width, height):
    lines = [
        "library (slow_tile_provisional_ss) {",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        "  capacitive_load_unit (1, ff);",
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        '  leakage_power_unit : "1pW";',
        "  nom_process : 1;",
        "  nom_voltage : 0.63;",
        "  nom_temperature : 100;",
        "  voltage_map (VDD, 0.63);",
        "  voltage_map (VSS, 0);",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  default_max_transition : 320;",
        "  operating_conditions (slow) {",
        "    process : 1;",
        "    voltage : 0.63;",
        "    temperature : 100;",
        "  }",
        "  default_operating_conditions : slow;",
    ]
    for width_bits in sorted({width for _, width, _ in PORTS if width > 1}):
        lines += [f"  type (bus_{width_bits}) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {width_bits};", f"    bit_from : {width_bits - 1};", "    bit_to : 0;",
                  "    downto : true;", "  }"]
    lines += [
        "  cell (slow_tile) {",
        f"    area : {width * height:.1f};",
        "    dont_use : true;",
        "    dont_touch : true;",
        '    pg_pin (VDD) { pg_type : primary_power; voltage_name : "VDD"; }',
        '    pg_pin (VSS) { pg_type : primary_ground; voltage_name : "VSS"; }',
    ]
    for name, width, direction in PORTS:
        if width == 1:
            lines += pin_group(f'pin ("{name}")', name, name, direction, "    ")
        else:
            lines += [f'    bus ("{name}") {{', f"      bus_type : bus_{width};", f"      direction : {direction};"]
            for index in range(width):
                lines += pin_group(f'pin ("{name}[{index}]")', name, f"{name}[{index}]", direction, "      ")
            lines.append("    }")
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def main():
    out = Path(sys.argv[1])
    width = float(sys.argv[2]) if len(sys.argv) > 2 else 80.0
    height = float(sys.argv[3]) if len(sys.argv) > 3 else 80.0
    out.mkdir(parents=True, exist_ok=True)
    write_lef(out / "slow_tile.lef", width, height)
    write_liberty(out / "slow_tile_ss.lib", width, height)
    print(f"provisional tile: {width:.1f} x {height:.1f} um, {sum(1 for _ in bits())} pins, views in {out}")


if __name__ == "__main__":
    main()
