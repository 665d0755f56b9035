"""Toggle rate and duty of every signal bit of a VCD under one scope, in a time window.

Usage: mode_power_activity.py VCD SCOPE T0_NS T1_NS OUT

SCOPE is the dotted path of the design instance (typhoon_dpd_tb.dut). Each line
of OUT is 'name toggles_per_second duty', where name is the signal's path
below SCOPE with its scopes joined by dots, and a bit index for vectors
(u_dpd.level[10]). That is the name that flat synthesis gives the register
and the flop that drives it. X and Z count as 0. The script stops on a VCD
that it cannot read, on an empty window, and on a scope with no signals.
"""
import sys


def fail(message):
    sys.exit(f"mode_power_activity: {message}")


def main():
    if len(sys.argv) != 6:
        fail("usage: VCD SCOPE T0_NS T1_NS OUT")
    path, scope, t0_ns, t1_ns, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
    if not t1_ns > t0_ns:
        fail(f"empty window {t0_ns} to {t1_ns} ns")
    target = scope.split(".")

    units = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
    timescale = None
    stack = []
    signals = {}  # id -> (width, low index, [names])
    with open(path) as vcd:
        # Header
        pending = ""
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale" or pending == "$timescale":
                text = " ".join(w for w in words if w not in ("$timescale", "$end"))
                if text:
                    number = "".join(c for c in text if c.isdigit())
                    unit = "".join(c for c in text if c.isalpha())
                    if unit not in units or not number:
                        fail(f"timescale not read: {line.strip()}")
                    timescale = int(number) * units[unit]
                pending = "" if "$end" in words else "$timescale"
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                if words[1] in ("real", "realtime", "parameter", "event", "string"):
                    continue
                width, ident, name = int(words[2]), words[3], words[4]
                low = None
                if len(words) > 6 and words[5].startswith("["):
                    index = words[5].strip("[]").split(":")
                    low = min(int(i) for i in index)
                elif width > 1:
                    fail(f"vector without a range: {line.strip()}")
                if stack[:len(target)] == target:
                    inner = stack[len(target):]
                    full = ".".join(inner + [name])
                    entry = signals.setdefault(ident, (width, low, []))
                    if entry[0] != width:
                        fail(f"one code with two widths: {ident}")
                    entry[2].append(full)
            elif words[0] == "$enddefinitions":
                break
        if timescale is None:
            fail("no $timescale")
        if not signals:
            fail(f"no signals under {scope}")
        t0 = round(t0_ns * 1e-9 / timescale)
        t1 = round(t1_ns * 1e-9 / timescale)

        value = {ident: 0 for ident in signals}
        toggles = {ident: [0] * signals[ident][0] for ident in signals}
        high = {ident: [0] * signals[ident][0] for ident in signals}
        since = {ident: [t0] * signals[ident][0] for ident in signals}
        now = 0
        inside = False

        def change(ident, new):
            old = value.get(ident)
            if old is None:
                return
            value[ident] = new
            if not inside:
                return
            flipped = old ^ new
            bits_toggles = toggles[ident]
            bits_high = high[ident]
            bits_since = since[ident]
            bit = 0
            while flipped:
                if flipped & 1:
                    bits_toggles[bit] += 1
                    if (old >> bit) & 1:
                        bits_high[bit] += now - bits_since[bit]
                    bits_since[bit] = now
                flipped >>= 1
                bit += 1

        def to_int(text):
            return int("".join("1" if c == "1" else "0" for c in text), 2)

        for line in vcd:
            line = line.lstrip()
            if not line or line[0] == "$":
                continue
            first = line[0]
            if first == "#":
                time = int(line[1:])
                if not inside and time >= t0:
                    now = t0
                    inside = True
                    for ident in since:
                        since[ident] = [t0] * len(since[ident])
                if time >= t1:
                    now = t1
                    break
                now = time
            elif first in "01xzXZ":
                change(line[1:].strip(), 1 if first == "1" else 0)
            elif first in "bB":
                bits, ident = line[1:].split()
                change(ident, to_int(bits))
            elif first in "rR":
                continue
            else:
                fail(f"line not read: {line.strip()}")
        else:
            fail(f"the VCD ends before the window's end at {t1_ns} ns")
        if not inside:
            fail("the window starts after the VCD's end")

    seconds = (t1 - t0) * timescale
    lines = 0
    with open(out, "w") as table:
        table.write(f"# {path} under {scope}, {t0_ns} to {t1_ns} ns\n")
        for ident, (width, low, names) in signals.items():
            for bit in range(width):
                duty_time = high[ident][bit]
                if (value[ident] >> bit) & 1:
                    duty_time += t1 - since[ident][bit]
                rate = toggles[ident][bit] / seconds
                duty = duty_time / (t1 - t0)
                for name in names:
                    label = name if low is None else f"{name}[{low + bit}]"
                    table.write(f"{label} {rate:.6g} {duty:.4f}\n")
                    lines += 1
    print(f"mode_power_activity: {lines} bits of {len(signals)} signals, {seconds * 1e9:.1f} ns")


if __name__ == "__main__":
    main()
