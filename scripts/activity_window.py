#!/usr/bin/env python3
# ==========================================================================
# activity_window.py  pin activity of a time window from two traces
# ==========================================================================

import re
import sys

# Both traces start at time 0 and come from one simulator binary, so their
# lines pair up one to one. Verilator counts a net's time before tracing as
# low and its value at the start as a toggle, so a trace that starts late
# is wrong. The window is the difference of a trace up to its opening and
# one up to its close.
NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
SCOPE = re.compile(r"^\s*\(INSTANCE (\S+)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")
TIMESCALE = re.compile(r"^\(TIMESCALE 1ps\)$")


def fail(message):
    print(f"activity_window FAIL: {message}")
    sys.exit(2)


# Verilator writes a bus bit as name\[3\] and an escaped identifier as it
# stands, and the timer finds both by their plain text.
def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def main():
    if len(sys.argv) != 5:
        fail("usage: activity_window.py OPENING.saif CLOSE.saif SCOPE ACTIVITY.tcl")
    opening_path, close_path, scope, tcl_path = sys.argv[1:]
    scope = scope.split("/")
    stack, window, pins, lines, picoseconds = [], None, 0, 0, False
    try:
        with open(opening_path) as opening, open(close_path) as close, open(tcl_path, "w") as tcl:
            for first, second in zip(opening, close, strict=True):
                lines += 1
                first, second = first.rstrip("\n"), second.rstrip("\n")
                early, late = NET.match(first), NET.match(second)
                if early and late and early.group(1) == late.group(1):
                    names = [name for name in stack if name is not None]
                    if names[:len(scope)] != scope or window is None:
                        continue
                    high, toggles = (int(late.group(i)) - int(early.group(i)) for i in (3, 7))
                    if min(high, toggles) < 0 or high > window:
                        fail(f"line {lines}: {late.group(1)} counts do not fit the window")
                    path = "/".join(plain(name) for name in names[len(scope):] + [late.group(1)])
                    tcl.write(f"activity {{{path}}} {toggles / (window * 1e-12):.6g} {high / window:.6g}\n")
                    pins += 1
                elif DURATION.match(first) and DURATION.match(second):
                    window = int(DURATION.match(second).group(1)) - int(DURATION.match(first).group(1))
                    if window <= 0:
                        fail("the close comes before the opening")
                elif first != second or early:
                    fail(f"line {lines} differs between the traces")
                elif SCOPE.match(first):
                    stack.append(SCOPE.match(first).group(1))
                elif first.strip() == "(NET":
                    stack.append(None)
                elif first.strip() == ")" and stack:
                    stack.pop()
                elif TIMESCALE.match(first):
                    picoseconds = True
    except (OSError, ValueError) as error:
        fail(str(error))
    if not picoseconds:
        fail("the traces are not in picoseconds")
    if pins == 0:
        fail(f"no net under the scope {'/'.join(scope)}")
    print(f"activity_window: {pins} nets over {window / 1000:.1f} ns")


if __name__ == "__main__":
    main()
