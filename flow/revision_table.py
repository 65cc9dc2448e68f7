#!/usr/bin/env python3
"""Table of revision B against release 1.3, from the figures of make figures."""

import argparse
import json
import sys

GRADES = (("ntt_engine", "937.5 ps"), ("ntt_engine_1200", "833.3 ps"))


def load(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"table: {path}: {error}")


def change(before, after):
    return f"{100.0 * (after - before) / before:+.1f}%"


def rows(before, after, grade):
    """Rows of one grade: figure, target, release 1.3, revision B, met."""
    power_target = before["full_load_mw"] * 0.95
    leakage_cut = 10.0 if grade == "ntt_engine" else 20.0
    slvt_limit = 8.0 if grade == "ntt_engine" else 12.0
    ingress_before = min(before["ingress_setup_ps"].values())
    ingress_after = min(after["ingress_setup_ps"].values())
    yield ("Standard-cell power, full load", f"<= {power_target:.2f} mW",
           f"{before['full_load_mw']:.2f} mW", f"{after['full_load_mw']:.2f} mW ({change(before['full_load_mw'], after['full_load_mw'])})",
           after["full_load_mw"] <= power_target)
    yield ("Standard-cell leakage, TT", f"{leakage_cut:.0f}% lower",
           f"{before['leakage_uw']:.1f} uW", f"{after['leakage_uw']:.1f} uW ({change(before['leakage_uw'], after['leakage_uw'])})",
           after["leakage_uw"] <= before["leakage_uw"] * (1 - leakage_cut / 100.0))
    yield ("SLVT share of standard cells", f"<= {slvt_limit:.0f}%",
           f"{before['slvt_pct']:.1f}%", f"{after['slvt_pct']:.1f}%", after["slvt_pct"] <= slvt_limit)
    yield ("Standard-cell area, spares and fill aside", "2% lower",
           f"{before['standard_area_um2']:.1f} um2", f"{after['standard_area_um2']:.1f} um2 ({change(before['standard_area_um2'], after['standard_area_um2'])})",
           after["standard_area_um2"] <= before["standard_area_um2"] * 0.98)
    yield ("Worst setup slack, sign-off", ">= +10 ps", f"{before['setup_ps']:+.1f} ps", f"{after['setup_ps']:+.1f} ps",
           after["setup_ps"] >= 10.0)
    yield ("Setup slack of every ingress input", ">= +30 ps", f"{ingress_before:+.1f} ps", f"{ingress_after:+.1f} ps",
           ingress_after >= 30.0)
    yield ("Excess hold buffers", "<= 5%",
           f"{before['excess_hold']['excess']} of {before['excess_hold']['buffers']} ({before['excess_hold']['pct']:.1f}%)",
           f"{after['excess_hold']['excess']} of {after['excess_hold']['buffers']} ({after['excess_hold']['pct']:.1f}%)",
           after["excess_hold"]["pct"] <= 5.0)
    yield ("Hold buffers on scan hops", "reported", str(before["scan_hop_hold_buffers"]),
           str(after["scan_hop_hold_buffers"]), None)
    yield ("Global-route overflow into detailed routing", "none", f"{before['overflow_tracks']} tracks",
           f"{after['overflow_tracks']} tracks", after["overflow_tracks"] == 0)
    yield ("First detailed-routing iteration: violations, in the central band", "recorded",
           f"{before['drt_first_violations']}, {before['drt_first_band']}",
           f"{after['drt_first_violations']}, {after['drt_first_band']}", None)
    yield ("Hold slack, sign-off", ">= 0", f"{before['hold_ps']:+.1f} ps", f"{after['hold_ps']:+.1f} ps",
           after["hold_ps"] >= 0.0)
    yield ("Idle / full-load power", "<= 16%", f"{before['idle_pct']:.1f}%", f"{after['idle_pct']:.1f}%",
           after["idle_pct"] <= 16.0)
    yield ("Half-load / full-load power", "<= 60%", f"{before['half_pct']:.1f}%", f"{after['half_pct']:.1f}%",
           after["half_pct"] <= 60.0)
    yield ("Flops behind clock gates", ">= 92%", f"{before['gated_pct']:.1f}%", f"{after['gated_pct']:.1f}%",
           after["gated_pct"] >= 92.0)
    yield ("SLVT share, mission limit", "<= 25%", f"{before['slvt_pct']:.1f}%", f"{after['slvt_pct']:.1f}%",
           after["slvt_pct"] <= 25.0)
    yield ("Static IR drop", "<= 2%", f"{before['ir_drop_pct']:.2f}%", f"{after['ir_drop_pct']:.2f}%",
           after["ir_drop_pct"] <= 2.0)
    yield ("Clock slew at every clock pin, slow corner", "<= 75 ps", f"{before['clock_slew_ps']:.1f} ps",
           f"{after['clock_slew_ps']:.1f} ps", after["clock_slew_ps"] <= 75.0)
    yield ("Clock skew, slow corner", "<= 40 ps", f"{before['clock_skew_ps']:.1f} ps", f"{after['clock_skew_ps']:.1f} ps",
           after["clock_skew_ps"] <= 40.0)
    yield ("Tile latency, gap-free", "<= 2200 cycles, equal in both grades", f"{before['latency_cycles']:.0f}",
           f"{after['latency_cycles']:.0f}", after["latency_cycles"] <= 2200 and after["latency_spread_cycles"] == 0)
    yield ("Hold buffers", "", str(before["hold_buffers"]), str(after["hold_buffers"]), None)
    yield ("Standard cells", "", str(before["standard_cells"]), str(after["standard_cells"]), None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with release-1.3_LEVEL.json and revision-b_LEVEL.json")
    options = parser.parse_args()
    print("| Figure | Target | " + " | ".join(f"`{grade}` 1.3 | `{grade}` B | met" for grade, _ in GRADES) + " |")
    print("|---|---|" + "---|---|---|" * len(GRADES))
    tables = []
    for grade, _ in GRADES:
        before = load(f"{options.folder}/release-1.3_{grade}.json")
        after = load(f"{options.folder}/revision-b_{grade}.json")
        tables.append(list(rows(before, after, grade)))
    for index, first in enumerate(tables[0]):
        cells = [first[0], first[1] if index != 0 and index not in (1, 2) else "see each grade"]
        if index in (0, 1, 2):
            cells[1] = " / ".join(table[index][1] for table in tables)
        for table in tables:
            _, _, old, new, met = table[index]
            cells += [old, new, "" if met is None else ("yes" if met else "**no**")]
        print("| " + " | ".join(cells) + " |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
