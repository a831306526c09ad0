#!/usr/bin/env python3
"""Estimate of the SRAMs' access power on the sign-off workload.

The kit's SRAM Liberty gives zero internal power, so sign-off's figure leaves
the macros out. The energy per access and the leakage come from the kit's
datasheets (section Power Characteristics, tc_1d20V_25C), the access counts
from the enable activity that sign-off simulated.

usage: scripts/sram_power.py SIGNOFF_DIR RUN
"""

import json
import re
import sys
from pathlib import Path

# datasheet figures at tc_1d20V_25C: pJ per access (uW/MHz) and nW of leakage
DATASHEET = {
    "RM_IHPSG13_1P_256x48_c2_bm_bist": (55.14, 148.5),
    "RM_IHPSG13_1P_256x64_c2_bm_bist": (72.56, 198.0),
}
INSTANCES = {
    "u_snapshot.u_snap_lo.u_macro": "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "u_snapshot.u_snap_hi.u_macro": "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "u_trace.u_trace.u_macro": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "u_tag_fifo.u_tags.u_macro": "RM_IHPSG13_1P_256x64_c2_bm_bist",
}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    signoff = Path(sys.argv[1])
    run = sys.argv[2]
    activity_file = signoff / "activity" / "activity.tcl"
    report_file = signoff / "report.json"
    for path in (activity_file, report_file):
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"missing or empty file {path}")

    figures = json.loads(report_file.read_text())["figures"]
    for key in ("period_clk_ns", "power_mw", "workload_ns"):
        if key not in figures:
            sys.exit(f"{report_file} has no figure {key}")
    frequency_mhz = 1e3 / figures["period_clk_ns"]

    # Each line sets one pin's toggle rate per second and its duty, and a loop
    # that applies them closes the file.
    pattern = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')
    duty = {}
    for line in activity_file.read_text().splitlines():
        match = pattern.match(line)
        if not match:
            if line.startswith("foreach "):
                break
            sys.exit(f"{activity_file}: unread line: {line[:80]}")
        name = match.group(1).replace("\\", "")
        instance, _, pin = name.rpartition(".")
        if instance in INSTANCES and pin == "A_MEN":
            duty[instance] = float(match.group(3))
    missing = [instance for instance in INSTANCES if instance not in duty]
    if missing:
        sys.exit(f"{activity_file} has no A_MEN activity for {', '.join(missing)}")

    print(f"SRAM access power, run {run}, estimate from the kit's datasheets and the workload's enables.")
    print()
    rule = "============================  ===========  ==========  =========  ======="
    print(rule)
    print("instance                      enabled (%)  pJ/access   access mW  leak uW")
    print(rule)
    total_mw = 0.0
    for instance, macro in INSTANCES.items():
        energy_pj, leakage_nw = DATASHEET[macro]
        access_mw = duty[instance] * frequency_mhz * energy_pj * 1e-3
        total_mw += access_mw + leakage_nw * 1e-6
        print(f"{instance:28s}  {100 * duty[instance]:11.3f}  {energy_pj:10.2f}  {access_mw:9.3f}  {leakage_nw * 1e-3:7.3f}")
    print(rule)
    print()
    print(f"SRAMs, estimate: {total_mw:.3f} mW beside sign-off's {figures['power_mw']:.2f} mW "
          f"({figures['workload_ns']:.0f} ns of workload at {frequency_mhz:.1f} MHz)")


if __name__ == "__main__":
    main()
