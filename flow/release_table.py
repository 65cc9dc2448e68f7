#!/usr/bin/env python3
"""Table of release 2.1 against releases 1.3 and 2.0, from the figures of make figures.

Reads FOLDER/release-1.3_LEVEL.json, FOLDER/revision-b_LEVEL.json (release
2.0) and FOLDER/release-2.1_LEVEL.json for both levels, and prints a Markdown
table with release 2.1's targets: each power and area bound is the better of
releases 1.3 and 2.0, skew is held to 40 ps, and the figures that release 2.0
met hold. Stops with an error where a file or a figure is missing.
"""

import argparse
import json
import sys

GRADES = ("ntt_engine", "ntt_engine_1200")


def load(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"table: {path}: {error}")


def pct(before, after):
    return f"{100.0 * (after - before) / before:+.1f}%"


def rows(old, mid, new, grade):
    """Rows of one grade: figure, target, 1.3, 2.0, 2.1, met (None: reported only)."""
    fast = grade == "ntt_engine_1200"
    try:
        clock_bound = min(old["clock_group_mw"], mid["clock_group_mw"])
        power_bound = min(old["full_load_mw"], mid["full_load_mw"])
        area_bound = min(old["standard_area_um2"], mid["standard_area_um2"])
    except KeyError as error:
        sys.exit(f"table: {grade}: no figure {error}")
    power_aim = old["full_load_mw"] * 0.95
    area_aim = old["standard_area_um2"] * 0.98
    leakage_cut = 20.0 if fast else 10.0
    slvt_limit = 12.0 if fast else 8.0
    ingress = lambda figures: min(figures["ingress_setup_ps"].values())
    excess = lambda figures: (f"{figures['excess_hold']['excess']} of {figures['excess_hold']['buffers']} "
                              f"({figures['excess_hold']['pct']:.1f}%)")
    yield ("Clock group power, full load", f"<= {clock_bound:.2f} mW",
           f"{old['clock_group_mw']:.2f} mW", f"{mid['clock_group_mw']:.2f} mW",
           f"{new['clock_group_mw']:.2f} mW ({pct(old['clock_group_mw'], new['clock_group_mw'])})",
           new["clock_group_mw"] <= clock_bound)
    yield ("Clock tree cells", "", str(old["clock_tree_buffers"]), str(mid["clock_tree_buffers"]),
           str(new["clock_tree_buffers"]), None)
    yield ("Clock skew, sign-off's figure", "<= 40 ps", f"{old['clock_skew_ps']:.1f} ps", f"{mid['clock_skew_ps']:.1f} ps",
           f"{new['clock_skew_ps']:.1f} ps", new["clock_skew_ps"] <= 40.0)
    yield ("Standard-cell power, full load", f"<= {power_bound:.2f} mW",
           f"{old['full_load_mw']:.2f} mW", f"{mid['full_load_mw']:.2f} mW",
           f"{new['full_load_mw']:.2f} mW ({pct(old['full_load_mw'], new['full_load_mw'])})",
           new["full_load_mw"] <= power_bound)
    yield ("Standard-cell power, aim", f"<= {power_aim:.2f} mW", "", "", f"{new['full_load_mw']:.2f} mW",
           new["full_load_mw"] <= power_aim)
    yield ("Standard-cell area, spares and fill aside", f"<= {area_bound:.1f} um2",
           f"{old['standard_area_um2']:.1f} um2", f"{mid['standard_area_um2']:.1f} um2",
           f"{new['standard_area_um2']:.1f} um2 ({pct(old['standard_area_um2'], new['standard_area_um2'])})",
           new["standard_area_um2"] <= area_bound)
    yield ("Standard-cell area, aim", f"<= {area_aim:.1f} um2", "", "", f"{new['standard_area_um2']:.1f} um2",
           new["standard_area_um2"] <= area_aim)
    yield ("Standard-cell leakage, TT", f"{leakage_cut:.0f}% below 1.3", f"{old['leakage_uw']:.1f} uW",
           f"{mid['leakage_uw']:.1f} uW", f"{new['leakage_uw']:.1f} uW ({pct(old['leakage_uw'], new['leakage_uw'])})",
           new["leakage_uw"] <= old["leakage_uw"] * (1 - leakage_cut / 100.0))
    yield ("SLVT share of standard cells", f"<= {slvt_limit:.0f}%", f"{old['slvt_pct']:.1f}%", f"{mid['slvt_pct']:.1f}%",
           f"{new['slvt_pct']:.1f}%", new["slvt_pct"] <= slvt_limit)
    yield ("Worst setup slack, sign-off", ">= +10 ps", f"{old['setup_ps']:+.1f} ps", f"{mid['setup_ps']:+.1f} ps",
           f"{new['setup_ps']:+.1f} ps", new["setup_ps"] >= 10.0)
    yield ("Setup slack of every ingress input", ">= +30 ps", f"{ingress(old):+.1f} ps", f"{ingress(mid):+.1f} ps",
           f"{ingress(new):+.1f} ps", ingress(new) >= 30.0)
    yield ("Hold slack, sign-off", ">= 0", f"{old['hold_ps']:+.1f} ps", f"{mid['hold_ps']:+.1f} ps",
           f"{new['hold_ps']:+.1f} ps", new["hold_ps"] >= 0.0)
    yield ("Excess hold buffers", "<= 5%", excess(old), excess(mid), excess(new), new["excess_hold"]["pct"] <= 5.0)
    yield ("Hold buffers on scan hops", "reported", str(old["scan_hop_hold_buffers"]),
           str(mid["scan_hop_hold_buffers"]), str(new["scan_hop_hold_buffers"]), None)
    yield ("Clock slew at every clock pin, slow corner", "<= 75 ps", f"{old['clock_slew_ps']:.1f} ps",
           f"{mid['clock_slew_ps']:.1f} ps", f"{new['clock_slew_ps']:.1f} ps", new["clock_slew_ps"] <= 75.0)
    overflow_bound = mid["overflow_tracks"] if fast else 0
    tracks = lambda count: f"{count} track" + ("" if count == 1 else "s")
    yield ("Global-route overflow into detailed routing", "none" if overflow_bound == 0 else f"<= {tracks(overflow_bound)}",
           tracks(old["overflow_tracks"]), tracks(mid["overflow_tracks"]), tracks(new["overflow_tracks"]),
           new["overflow_tracks"] <= overflow_bound)
    yield ("First detailed-routing iteration: violations, in the central band", "recorded",
           f"{old['drt_first_violations']}, {old['drt_first_band']}", f"{mid['drt_first_violations']}, {mid['drt_first_band']}",
           f"{new['drt_first_violations']}, {new['drt_first_band']}", None)
    yield ("Tile latency, gap-free", "2083 cycles in both grades", f"{old['latency_cycles']:.0f}",
           f"{mid['latency_cycles']:.0f}", f"{new['latency_cycles']:.0f}",
           new["latency_cycles"] == 2083 and new["latency_spread_cycles"] == 0)
    yield ("Idle / full-load power", "<= 16%", f"{old['idle_pct']:.1f}%", f"{mid['idle_pct']:.1f}%",
           f"{new['idle_pct']:.1f}%", new["idle_pct"] <= 16.0)
    yield ("Half-load / full-load power", "<= 60%", f"{old['half_pct']:.1f}%", f"{mid['half_pct']:.1f}%",
           f"{new['half_pct']:.1f}%", new["half_pct"] <= 60.0)
    yield ("Flops behind clock gates", ">= 92%", f"{old['gated_pct']:.1f}%", f"{mid['gated_pct']:.1f}%",
           f"{new['gated_pct']:.1f}%", new["gated_pct"] >= 92.0)
    yield ("SLVT share, mission limit", "<= 25%", f"{old['slvt_pct']:.1f}%", f"{mid['slvt_pct']:.1f}%",
           f"{new['slvt_pct']:.1f}%", new["slvt_pct"] <= 25.0)
    yield ("Static IR drop", "<= 2%", f"{old['ir_drop_pct']:.2f}%", f"{mid['ir_drop_pct']:.2f}%",
           f"{new['ir_drop_pct']:.2f}%", new["ir_drop_pct"] <= 2.0)
    yield ("Hold buffers", "", str(old["hold_buffers"]), str(mid["hold_buffers"]), str(new["hold_buffers"]), None)
    yield ("Standard cells", "", str(old["standard_cells"]), str(mid["standard_cells"]), str(new["standard_cells"]), None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with the figures of releases 1.3, 2.0 and 2.1")
    options = parser.parse_args()
    for grade in GRADES:
        old = load(f"{options.folder}/release-1.3_{grade}.json")
        mid = load(f"{options.folder}/revision-b_{grade}.json")
        new = load(f"{options.folder}/release-2.1_{grade}.json")
        print(f"`{grade}`\n")
        print("| Figure | Target | 1.3 | 2.0 | 2.1 | met |")
        print("|---|---|---|---|---|---|")
        for figure, target, a, b, c, met in rows(old, mid, new, grade):
            print(f"| {figure} | {target} | {a} | {b} | {c} | {'' if met is None else ('yes' if met else '**no**')} |")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
