#!/usr/bin/env python3
"""Spare flop taken off its chain."""

import pathlib
import re
import sys


def say(message):
    print(f"spare off chain: {message}", flush=True)


def netlist(text, spare):
    cells = {match.group(1): match for match in re.finditer(r"^\s*\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)}
    body = cells[spare].group(2)
    scan_in = re.search(r"\.SI\(([^()]*)\)", body).group(1)
    scan_out = re.search(r"\.QN\(([^()]*)\)", body).group(1).strip()
    loads = [name for name, match in cells.items()
             if re.search(rf"\.SI\(\s*{re.escape(scan_out)}\s*\)", match.group(2)) and name != spare]
    if len(loads) != 1:
        raise SystemExit(f"spare off chain: {spare} feeds {len(loads)} scan inputs, not one")

    # Open the spare's SI and feed the next flop from the hop before it
    following = cells[loads[0]]
    text = (text[:following.start(2)] + re.sub(rf"\.SI\(\s*{re.escape(scan_out)}\s*\)", lambda _: f".SI({scan_in})", following.group(2))
            + text[following.end(2):])
    spare_match = re.search(rf"^\s*\w+\s+{re.escape(spare)}\s*\((.*?)\);", text, re.M | re.S)
    text = (text[:spare_match.start(1)] + re.sub(r"\.SI\([^()]*\)", lambda _: ".SI()", spare_match.group(1))
            + text[spare_match.end(1):])
    return text, loads[0], scan_in.strip()


def layout(text, spare):
    nets = list(re.finditer(r"^\s*- (\S+)((?:(?!^\s*- ).)*?);\s*$", text[text.index("\nNETS "):], re.M | re.S))
    offset = text.index("\nNETS ")
    scan_in = next(net for net in nets if f"( {spare} SI )" in net.group(2))
    scan_out = next(net for net in nets if f"( {spare} QN )" in net.group(2))
    loads = re.findall(r"\( (\S+) SI \)", scan_out.group(2))
    if len(loads) != 1:
        raise SystemExit(f"spare off chain: {spare} feeds {len(loads)} scan inputs, not one")

    # Move the next flop's SI onto the hop before the spare, and open the spare's SI
    edits = sorted([(scan_in, scan_in.group(2).replace(f"( {spare} SI )", f"( {loads[0]} SI )")),
                    (scan_out, scan_out.group(2).replace(f"( {loads[0]} SI )", ""))],
                   key=lambda edit: edit[0].start(2), reverse=True)
    for net, body in edits:
        text = text[:offset + net.start(2)] + body + text[offset + net.end(2):]
    return text, loads[0], scan_in.group(1)


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: spare_off_chain.py SPARE IN OUT (a .v netlist or a .def layout)")
    spare, source, target = sys.argv[1:]
    text = pathlib.Path(source).read_text()
    derive = layout if source.endswith(".def") else netlist
    text, following, net = derive(text, spare)
    pathlib.Path(target).write_text(text)
    say(f"{spare} SI opened, {following} now shifts from {net}, written to {target}")


if __name__ == "__main__":
    main()
