"""Link load of a saturation run"""
import argparse
import re
import sys
from pathlib import Path

LINKS = [
    ("host in", "hi"),
    ("host out", "ho"),
    ("target out", "to"),
    ("target in", "ti"),
]
KIND_NAMES = {0x06: "command", 0x01: "data", 0x05: "transfer-ready", 0x07: "status"}
TYPE_FCP = 0x08
NO_ID = 0xFFFF


class CheckError(Exception):
    pass


def field(descriptor, low, width):
    return (descriptor >> low) & ((1 << width) - 1)


def kind_of(descriptor):
    """Frame kind by R_CTL and TYPE, or None for a frame that the block does not support."""
    if field(descriptor, 88, 8) != TYPE_FCP:
        return None
    return KIND_NAMES.get(field(descriptor, 24, 8))


def read_window(log):
    """Saturation window in ns from the FIGURE lines of a bench log."""
    figures = {}
    for line in Path(log).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = float(words[2])
    missing = [name for name in ("saturation_start_ns", "saturation_end_ns") if name not in figures]
    if missing:
        raise CheckError(f"{log} has no FIGURE {' or '.join(missing)}")
    return figures["saturation_start_ns"], figures["saturation_end_ns"]


def read_header(handle, scope):
    """Identifiers of the clock, reset and link signals in one scope, and the time unit in ps."""
    wanted = {"clk", "rst_n"}
    for _, prefix in LINKS:
        wanted |= {f"{prefix}_valid", f"{prefix}_ready", f"{prefix}_data"}
    units = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
    path = []
    codes = {}
    unit_ps = None
    header = ""
    for number, line in enumerate(handle, 1):
        header += line
        if "$end" not in line:
            continue
        words = header.split()
        header = ""
        if words[0] == "$timescale":
            match = re.fullmatch(r"(\d+)\s*([a-z]+)", "".join(words[1:-1]))
            if not match or match.group(2) not in units:
                raise CheckError(f"unreadable timescale {' '.join(words[1:-1])}")
            unit_ps = int(match.group(1)) * units[match.group(2)]
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and ".".join(path) == scope and words[4] in wanted:
            codes.setdefault(words[3], words[4])
        elif words[0] == "$enddefinitions":
            break
    else:
        raise CheckError("the VCD ends inside its header")
    found = set(codes.values())
    missing = sorted((wanted - {"rst_n"}) - found)
    if missing:
        raise CheckError(f"scope {scope} has no {', '.join(missing)}")
    if unit_ps is None:
        raise CheckError("the VCD gives no timescale")
    return codes, unit_ps, number


class LinkCount:
    def __init__(self):
        self.transfers = 0
        self.acted = 0
        self.kinds = {}

    def add(self, kind, acted):
        self.transfers += 1
        self.acted += acted
        name = kind if acted else "dropped"
        self.kinds[name] = self.kinds.get(name, 0) + 1


class Tracker:
    """Follows the exchanges at the ports and counts the transfers in the window."""

    def __init__(self, start_ps, end_ps):
        self.start_ps = start_ps
        self.end_ps = end_ps
        self.cycles = 0
        self.epoch = None
        self.open_parents = set()
        self.live_children = set()
        self.counts = {prefix: LinkCount() for _, prefix in LINKS}

    def edge(self, time_ps, values):
        counted = self.start_ps < time_ps <= self.end_ps
        self.cycles += counted
        if values.get("rst_n", 1) == 0:
            self.open_parents.clear()
            self.live_children.clear()
            return

        # Outputs first, since a frame that the block sends opens what a later input names
        for prefix in ("to", "ho", "hi", "ti"):
            if values[f"{prefix}_valid"] != 1 or values[f"{prefix}_ready"] != 1:
                continue
            descriptor = values[f"{prefix}_data"]
            kind = kind_of(descriptor)
            acted = getattr(self, f"take_{prefix}")(descriptor, kind)
            if counted:
                self.counts[prefix].add(kind, acted)

    def take_to(self, descriptor, kind):
        ox_id = field(descriptor, 144, 16)
        self.epoch = ox_id >> 9
        if kind == "command":
            self.live_children.add(ox_id & 0x1FF)
        return True

    def take_ho(self, descriptor, kind):
        rx_id = field(descriptor, 128, 16)
        if rx_id != NO_ID:
            self.epoch = rx_id >> 9
            if kind == "transfer-ready":
                self.open_parents.add(rx_id & 0x1FF)
            elif kind == "status":
                self.open_parents.discard(rx_id & 0x1FF)
        return True

    def take_hi(self, descriptor, kind):
        if kind == "command":
            return True
        rx_id = field(descriptor, 128, 16)
        return kind == "data" and rx_id >> 9 == self.epoch and rx_id & 0x1FF in self.open_parents

    def take_ti(self, descriptor, kind):
        ox_id = field(descriptor, 144, 16)
        child = ox_id & 0x1FF
        known = kind in ("data", "transfer-ready", "status")
        if not known or ox_id >> 9 != self.epoch or child not in self.live_children:
            return False
        if kind == "status":
            self.live_children.discard(child)
        return True


def scan(vcd, scope, start_ns, end_ns):
    print(f"link load: reading {vcd}, window {start_ns:.0f} to {end_ns:.0f} ns")
    with open(vcd) as handle:
        codes, unit_ps, number = read_header(handle, scope)
        tracker = Tracker(start_ns * 1e3, end_ns * 1e3)
        values = {name: 0 for name in codes.values()}
        changes = {}
        time_ps = None
        first_ps = None
        last_ps = None

        # Take the values before each rising edge of clk, as the flops and the bench see them
        def close_instant():
            if time_ps is not None and values["clk"] == 0 and changes.get("clk") == 1:
                tracker.edge(time_ps, values)
            values.update(changes)
            changes.clear()

        for number, line in enumerate(handle, number + 1):
            line = line.strip()
            if not line or line[0] == "$":
                continue
            head = line[0]
            if head == "#":
                if not line[1:].isdigit():
                    raise CheckError(f"{vcd} line {number}: unreadable time {line!r}")
                close_instant()
                time_ps = int(line[1:]) * unit_ps
                first_ps = time_ps if first_ps is None else first_ps
                last_ps = time_ps
            elif head in "bB":
                parts = line[1:].split()
                if len(parts) != 2:
                    raise CheckError(f"{vcd} line {number}: unreadable value {line[:40]!r}")
                if parts[1] in codes:
                    bits = parts[0].lower().replace("x", "0").replace("z", "0")
                    if not bits or bits.strip("01"):
                        raise CheckError(f"{vcd} line {number}: unreadable value {line[:40]!r}")
                    changes[codes[parts[1]]] = int(bits, 2)
            elif head in "01xXzZ":
                if len(line) < 2:
                    raise CheckError(f"{vcd} line {number}: value without an identifier")
                if line[1:] in codes:
                    changes[codes[line[1:]]] = 1 if head == "1" else 0
            elif head in "rR":
                continue
            else:
                raise CheckError(f"{vcd} line {number}: unreadable line {line[:40]!r}")
        close_instant()

    if last_ps is None or last_ps < tracker.end_ps:
        ends = "before its first time step" if last_ps is None else f"at {last_ps / 1e3:.0f} ns"
        raise CheckError(f"the VCD ends {ends}, before the window ends at {end_ns:.0f} ns")
    if first_ps > tracker.start_ps:
        raise CheckError(f"the VCD starts at {first_ps / 1e3:.0f} ns, after the window starts at {start_ns:.0f} ns")
    if tracker.cycles == 0:
        raise CheckError("no rising edge of clk lies in the window")
    return tracker


def report(tracker):
    cycles = tracker.cycles
    print(f"link load: {cycles} cycles of clk in the window")
    print()
    print(f"{'link':<11}{'port':<6}{'transfers':>10}{'acted on':>10}{'dropped':>9}{'carried':>9}{'acted on':>10}")
    for name, prefix in LINKS:
        count = tracker.counts[prefix]
        dropped = count.transfers - count.acted
        print(f"{name:<11}{prefix + '_':<6}{count.transfers:>10}{count.acted:>10}{dropped:>9}"
              f"{100.0 * count.transfers / cycles:>8.1f}%{100.0 * count.acted / cycles:>9.1f}%")
    print()
    print("transfers by kind")
    for name, prefix in LINKS:
        kinds = tracker.counts[prefix].kinds
        listed = ", ".join(f"{kind} {kinds[kind]}" for kind in sorted(kinds, key=str)) or "none"
        print(f"  {prefix}_  {listed}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd", help="VCD of the bench run with the ports of the design")
    parser.add_argument("--log", help="the run's log, whose FIGURE lines give the saturation window")
    parser.add_argument("--from-ns", type=float, help="window start, in place of the log")
    parser.add_argument("--to-ns", type=float, help="window end, in place of the log")
    parser.add_argument("--scope", default="tb_marquee_ios.dut", help="VCD scope of the design's ports")
    args = parser.parse_args()
    try:
        if args.from_ns is not None and args.to_ns is not None:
            start_ns, end_ns = args.from_ns, args.to_ns
        elif args.log:
            start_ns, end_ns = read_window(args.log)
        else:
            raise CheckError("give --log, or both --from-ns and --to-ns")
        if end_ns <= start_ns:
            raise CheckError(f"the window {start_ns} to {end_ns} ns is empty")
        if not Path(args.vcd).is_file():
            raise CheckError(f"{args.vcd} is missing")
        report(scan(args.vcd, args.scope, start_ns, end_ns))
    except CheckError as error:
        print(f"link load: FAIL {error}")
        sys.exit(1)
    print("link load: done")


if __name__ == "__main__":
    main()
