#!/usr/bin/env python3
"""Sheet model of the static drop of both grids, for choosing strap width and pitch."""
import argparse

SUPPLY_V = 1.2
# Sheet resistance (ohm per square) and cut resistance (ohm) of the kit's technology LEF
METAL1_RS = 0.135
TOPMETAL1_RS = 0.021
TOPMETAL2_RS = 0.0145
VIA_CUT = 20.0
TOPVIA1_CUT = 4.0
ROW_HEIGHT = 3.78
RAIL_WIDTH = 0.44
VIA_PITCH = 0.41
TOPVIA1_PITCH = 0.84


def partition_drop(power_w, area_um2, strap_width, strap_pitch):
    """Worst drop of one rail inside the partition, fed all along its TopMetal1 pins."""
    current_density = power_w / SUPPLY_V / area_um2
    rail_load = current_density * ROW_HEIGHT
    rail = rail_load * (METAL1_RS / RAIL_WIDTH) * strap_pitch ** 2 / 8
    cuts = max(1, int(strap_width / VIA_PITCH))
    top_cuts = max(1, int(strap_width / TOPVIA1_PITCH))
    stack = 4 * VIA_CUT / cuts + TOPVIA1_CUT / top_cuts
    via = rail_load * strap_pitch * stack
    return rail + via


def top_drop(power_w, die_width, die_height, line_width, line_pitch, bus_width, taps):
    """Worst drop of one rail at the top: north-south lines plus the ring's edge sides."""
    current = power_w / SUPPLY_V
    line_fraction = line_width / line_pitch
    # Lines fed from both ends with a uniform load: drop of J * Rs/f * H^2 / 8
    density = current / (die_width * die_height)
    lines = density * TOPMETAL2_RS / line_fraction * die_height ** 2 / 8
    # Each edge side carries half the current, each tap feeds its share of the edge
    # from its middle, so the load runs out over half a share on either side.
    share = die_width / taps
    branch_current = current / 2 / taps / 2
    bus = branch_current * (TOPMETAL1_RS / bus_width) * (share / 2) / 2
    return lines + bus


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--head-power", type=float, default=0.040, help="one partition, W")
    parser.add_argument("--top-power", type=float, default=0.200, help="whole die, W")
    parser.add_argument("--head-area", type=float, default=975 * 1560, help="partition core, um2")
    parser.add_argument("--die-width", type=float, default=4100.0)
    parser.add_argument("--die-height", type=float, default=2100.0)
    parser.add_argument("--strap-width", type=float, default=7.5)
    parser.add_argument("--strap-pitch", type=float, default=75.6)
    parser.add_argument("--bus-width", type=float, default=30.0)
    parser.add_argument("--taps", type=int, default=3)
    args = parser.parse_args()

    head = partition_drop(args.head_power, args.head_area, args.strap_width, args.strap_pitch)
    top = top_drop(args.top_power, args.die_width, args.die_height, args.strap_width,
                   args.strap_pitch, args.bus_width, args.taps)
    print(f"partition: {1e3 * head:.3f} mV, {100 * head / SUPPLY_V:.3f}% of {SUPPLY_V} V (budget 0.5%)")
    print(f"top:       {1e3 * top:.3f} mV, {100 * top / SUPPLY_V:.3f}% of {SUPPLY_V} V (budget 1.1%)")
    print(f"TopMetal2 per rail: {100 * args.strap_width / args.strap_pitch:.1f}% of the width")


if __name__ == "__main__":
    main()
