import json
import os
import re
import sys

CLOCK_NAMES = [
    ("rgmii_rxc[0]", "rx_clk 0"), ("rgmii_rxc[1]", "rx_clk 1"), ("rgmii_rxc[2]", "rx_clk 2"),
    ("rgmii_rxc[3]", "rx_clk 3"), ("usb_clk", "host_clk"), ("clk25", "clk25"),
    ("tx_clk", "tx_clk"), ("core_clk", "core_clk"), ("sdram_clk_shift", "sdram_clk_shift"),
    ("sdram_clk", "sdram_clk"),
]


def domain(net):
    for key, name in CLOCK_NAMES:
        if key in net:
            return name
    return net


def summarize(run):
    report_path = os.path.join(run, "report.json")
    log_path = os.path.join(run, "nextpnr.log")
    if not os.path.exists(log_path):
        print(f"{run}: no log")
        return False
    log = open(log_path).read()
    if "Routing complete" not in log:
        print(f"{run}: routing did not complete")
        return False
    if os.path.exists(report_path):
        report = json.load(open(report_path))
    else:
        # nextpnr writes no report when timing fails; the routed figures are in the log
        routed = log.split("Routing complete")[-1]
        fmax = {}
        for net, achieved, target in re.findall(
                r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)", routed):
            fmax[net] = {"achieved": float(achieved), "constraint": float(target)}
        utilization = {}
        for cell, used, available in re.findall(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%", log):
            utilization[cell] = {"used": int(used), "available": int(available)}
        if not fmax:
            print(f"{run}: no routed timing in the log")
            return False
        report = {"fmax": fmax, "utilization": utilization}
    good = True

    print(f"{run}")
    print(f"  {'clock':18s} {'target MHz':>10s} {'achieved MHz':>12s}  result")
    for net, figures in sorted(report["fmax"].items(), key=lambda item: domain(item[0])):
        target = figures["constraint"]
        achieved = figures["achieved"]
        if abs(target - 12.0) < 1e-6:
            verdict = "UNCONSTRAINED"
            good = False
        elif achieved >= target:
            verdict = "met"
        else:
            verdict = "MISSED"
            good = False
        print(f"  {domain(net):18s} {target:10.2f} {achieved:12.2f}  {verdict}")

    hold = re.findall(r"(\d+) Hold/min time violations", log)
    if hold:
        print(f"  hold: {hold[-1]} violations reported")
        good = False
    elif "Hold/min" in log:
        print("  hold: unparsed hold report")
        good = False
    else:
        print("  hold: no hold/min violation reported")

    utilization = report["utilization"]
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B", "TRELLIS_IO", "EHXPLLL"):
        if cell in utilization:
            figures = utilization[cell]
            print(f"  {cell:14s} {figures['used']:6d} / {figures['available']:6d}")
    for cell in ("MULT18X18D", "ALU54B"):
        if utilization.get(cell, {}).get("used", 0):
            good = False
    print("  verdict:", "every clock met" if good else "NOT MET")
    return good


results = [summarize(run) for run in sys.argv[1:]]
sys.exit(0 if results and all(results) else 1)
