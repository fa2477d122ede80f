#!/usr/bin/env python3
"""Timeline of the staging FIFO from the waveform of a failing run."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("vcd")
parser.add_argument("--step-ns", type=float, default=1286.0, help="sampling step of the table")
options = parser.parse_args()

# Read the variable codes of the dumped signals
codes = {}
values = {}
events = []
samples = []
time_ps = 0
next_sample = 0.0
with open(options.vcd) as handle:
    for line in handle:
        line = line.strip()
        if line.startswith("$var"):
            words = line.split()
            codes[words[3]] = words[4]
            continue
        if line.startswith("#"):
            time_ps = int(line[1:])
            while time_ps / 1000.0 >= next_sample and values:
                samples.append((next_sample, dict(values)))
                next_sample += options.step_ns
            continue
        match = re.match(r"^b([01xz]+) (\S+)$", line) or re.match(r"^([01xz])(\S+)$", line)
        if not match or match.group(2) not in codes:
            continue
        name = codes[match.group(2)]
        bits = match.group(1)
        value = int(bits, 2) if set(bits) <= {"0", "1"} else None
        if name == "ev_grant_drop" and value == 1:
            events.append((time_ps / 1000.0, "drop", values.get("ev_drop_seq")))
        if name == "ev_grant_skip" and value == 1:
            events.append((time_ps / 1000.0, "skip", None))
        if name == "ev_drop_seq" and events and events[-1][1] == "drop" and events[-1][0] == time_ps / 1000.0:
            events[-1] = (events[-1][0], "drop", value)
        values[name] = value

# Print the grant events, then the pointers after the first drop
print("time_us event seq")
for time_ns, kind, seq in events:
    print(f"{time_ns / 1000.0:9.3f} {kind} {seq}")
first = events[0][0] if events else 0.0
print("time_us writer_seq write_ptr reader_state issue_ptr write_ptr_seen chk_seq words_left")
for time_ns, state in samples:
    if time_ns + 3 * options.step_ns < first:
        continue
    print(f"{time_ns / 1000.0:9.3f} {state.get('grant_seq')} {state.get('write_pointer')} {state.get('state')} "
          f"{state.get('issue_ptr')} {state.get('write_ptr')} {state.get('chk_seq')} {state.get('words_left')}")
