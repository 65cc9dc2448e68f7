#!/usr/bin/env python3
"""Table of a derived level against release 2.1's ntt_engine."""

import argparse
import json
import pathlib
import sys

# Targets of the derived levels: release 2.1's bounds and the mission's limits
ROWS = (
    ("Clock group power, full load", "clock_group_mw", "{:.2f} mW", None, None),
    ("Clock tree cells", "clock_tree_buffers", "{:d}", None, None),
    ("Clock skew, sign-off's figure", "clock_skew_ps", "{:.1f} ps", None, 40.0),
    ("Standard-cell power, full load", "full_load_mw", "{:.2f} mW", None, 29.83),
    ("Standard-cell area, spares and fill aside", "standard_area_um2", "{:.1f} um2", None, 6209.8),
    ("Standard-cell leakage, TT", "leakage_uw", "{:.1f} uW", None, None),
    ("SLVT share of standard cells", "slvt_pct", "{:.1f}%", None, 8.0),
    ("Worst setup slack, sign-off", "setup_ps", "{:+.1f} ps", 10.0, None),
    ("Setup slack of every ingress input", "ingress_ps", "{:+.1f} ps", 30.0, None),
    ("Hold slack, sign-off", "hold_ps", "{:+.1f} ps", 0.0, None),
    ("Excess hold buffers", "excess_pct", "{:.1f}%", None, 5.0),
    ("Hold buffers", "hold_buffers", "{:d}", None, None),
    ("Hold buffers on scan hops", "scan_hop_hold_buffers", "{:d}", None, None),
    ("Clock slew at every clock pin, slow corner", "clock_slew_ps", "{:.1f} ps", None, 75.0),
    ("Global-route overflow into detailed routing", "overflow_tracks", "{:d} tracks", None, 0),
    ("First detailed-routing iteration, in the central band", "drt_first", "{}", None, None),
    ("Tile latency, gap-free", "latency_cycles", "{:.0f} cycles", None, None),
    ("Idle / full-load power", "idle_pct", "{:.1f}%", None, 16.0),
    ("Half-load / full-load power", "half_pct", "{:.1f}%", None, 60.0),
    ("Flops behind clock gates", "gated_pct", "{:.1f}%", 92.0, None),
    ("Static IR drop", "ir_drop_pct", "{:.2f}%", None, 2.0),
    ("Standard cells", "standard_cells", "{:d}", None, None),
)


def derived(figures):
    """Add the figures that the table shows in another form."""
    result = dict(figures)
    result["ingress_ps"] = min(figures["ingress_setup_ps"].values())
    result["excess_pct"] = figures["excess_hold"]["pct"]
    if "drt_first_violations" in figures:
        result["drt_first"] = f"{figures['drt_first_violations']}, {figures['drt_first_band']}"
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="figures of release 2.1's ntt_engine (flow/revision_figures.py)")
    parser.add_argument("derived", help="figures of the derived level")
    options = parser.parse_args()
    try:
        base = derived(json.loads(pathlib.Path(options.base).read_text()))
        level = derived(json.loads(pathlib.Path(options.derived).read_text()))
    except (OSError, KeyError, ValueError) as error:
        print(f"TABLE FAIL: {error}")
        return 1

    print(f"| Figure | Target | `ntt_engine` 2.1 | `{level['level']}` | met |")
    print("|---|---|---|---|---|")
    misses = 0
    for label, key, form, low, high in ROWS:
        if key not in level or key not in base:
            print(f"TABLE FAIL: no figure {key}")
            return 1
        value = level[key]
        if low is not None:
            target, met = f">= {form.format(low)}", value >= low
        elif high is not None:
            target, met = f"<= {form.format(high)}", value <= high
        else:
            target, met = "", None
        misses += met is False
        shown = "" if met is None else ("yes" if met else "**no**")
        print(f"| {label} | {target} | {form.format(base[key])} | {form.format(value)} | {shown} |")
    print(f"\n{misses} targets missed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
