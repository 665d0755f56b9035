"""Register activity per core cycle in the wideband and narrowband windows of one RTL run.

Usage: mode_activity_summary.py RUN_LOG NETLIST VCD OUT_DIR

RUN_LOG is the output of the rate_switch run with scripts/mode_power_probe.sv,
whose 'POWER' lines give the time of every 100th valid input sample and of
each change of clock leg. The windows are input samples 400 to 2900 of the
first wideband stretch and 700 to 3200 of the narrowband one, the loud part
of each segment of tests/cases/rate_switch.hex. NETLIST is the synthesized
netlist; flat synthesis names each flop after its RTL register, and only
those registers are counted. The script stops if a window, a table or the
flops are missing, or if fewer than 99% of the flops have a register.
"""
import re
import subprocess
import sys
from pathlib import Path

WINDOWS = {"wideband": (400, 2900, 1.0), "narrowband": (700, 3200, 1.3563)}


def fail(message):
    sys.exit(f"mode_activity: {message}")


def main():
    if len(sys.argv) != 5:
        fail("usage: RUN_LOG NETLIST VCD OUT_DIR")
    run_log, netlist, vcd, out = (Path(a) for a in sys.argv[1:])
    text = run_log.read_text()
    if "BENCH PASS" not in text:
        fail(f"{run_log} has no BENCH PASS")

    # First stretch of each leg
    times = {}
    for leg in WINDOWS:
        samples = {}
        for number, found_leg, time in re.findall(r"^POWER sample (\d+) +(\w+) at (\d+) ns", text, re.M):
            number = int(number)
            if found_leg != leg:
                if samples:
                    break
                continue
            if number in samples:
                break
            samples[number] = int(time)
        start, end, _ = WINDOWS[leg]
        if start not in samples or end not in samples:
            fail(f"no {leg} window from sample {start} to {end} in {run_log}")
        times[leg] = (samples[start], samples[end])

    flops = set()
    for line in netlist.read_text().splitlines():
        match = re.match(r"\s+(?:DFF|SDF|DHL|DLL|ASYNC)\S*\s+\\(\S+?)\$", line)
        if match:
            flops.add(match.group(1))
    if not flops:
        fail(f"no flops in {netlist}")

    here = Path(__file__).resolve().parent
    rows = {}
    for leg, (t0, t1) in times.items():
        table = out / f"{leg}.activity"
        subprocess.run([sys.executable, str(here / "mode_power_activity.py"), str(vcd), "typhoon_dpd_tb.dut",
                        str(t0), str(t1), str(table)], check=True)
        rates = {}
        for line in table.read_text().splitlines():
            if line.startswith("#"):
                continue
            name, rate, _duty = line.split()
            rates[name] = float(rate)
        matched = [name for name in flops if name in rates]
        if len(matched) < 0.99 * len(flops):
            fail(f"{leg}: only {len(matched)} of {len(flops)} flops have an RTL register")
        period_ns = WINDOWS[leg][2]
        cycles = (t1 - t0) / period_ns
        toggles = sum(rates[name] for name in matched) * (t1 - t0) * 1e-9
        rows[leg] = (t0, t1, cycles, len(matched), toggles / cycles)

    print(f"mode_activity: {len(flops)} flops in {netlist}")
    for leg, (t0, t1, cycles, matched, per_cycle) in rows.items():
        print(f"mode_activity: {leg}: {t0} to {t1} ns, {cycles:.0f} core cycles, {matched} flops, "
              f"{per_cycle:.1f} register toggles a core cycle")
    ratio = rows["narrowband"][4] / rows["wideband"][4]
    print(f"mode_activity: narrowband / wideband toggles a core cycle: {ratio:.4f}")


if __name__ == "__main__":
    main()
