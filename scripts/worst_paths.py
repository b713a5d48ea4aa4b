#!/usr/bin/env python3
"""Writes a run record's table of worst paths from a sign-off run's timing reports."""
import re
import sys

timing = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/octans_xpf/timing"
run = sys.argv[2] if len(sys.argv) > 2 else "r20"
corners = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
title = f"{run}: worst paths per mode"

print(f"""{title}
{'=' * len(title)}

Worst setup and hold path of the two worst path groups in each mode and at each corner, from the
sign-off command's timing reports of run {run} (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``,
parasitics extracted from the routed layout, 5% OCV). Setup rows of the group ``asynchronous`` are
recovery checks and its hold rows removal checks. The shift mode times every clock at 40 ns. Slack
is in ns. This file is written by ``scripts/worst_paths.py``.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - group
     - slack
     - from
     - to""")
for mode in ("func", "bist", "shift"):
    for corner, folder in corners.items():
        for check in ("setup", "hold"):
            with open(f"{timing}/{mode}/{folder}/{check}.rpt") as handle:
                text = handle.read()
            worst = {}
            for block in re.split(r"\n(?=Startpoint:)", text):
                if not block.startswith("Startpoint"):
                    continue
                fields = [re.search(pattern, block) for pattern in
                          (r"Startpoint: (\S+)", r"Endpoint: (\S+)", r"Path Group: (\S+)", r"([-\d.]+)\s+slack")]
                if not all(fields):
                    sys.exit(f"worst_paths: a path in {mode}/{folder}/{check}.rpt could not be read")
                start, end, group, slack = (field.group(1) for field in fields)
                if group not in worst or float(slack) < worst[group][0]:
                    worst[group] = (float(slack), start, end)
            if not worst:
                sys.exit(f"worst_paths: no path in {mode}/{folder}/{check}.rpt")
            for group, (slack, start, end) in sorted(worst.items(), key=lambda item: item[1][0])[:2]:
                print(f"   * - {mode}\n     - {corner}\n     - {check}\n     - {group}\n     - {slack:+.3f}\n"
                      f"     - ``{start}``\n     - ``{end}``")
