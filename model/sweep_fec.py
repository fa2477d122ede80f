#!/usr/bin/env python3
"""Sweep of the fec case's dropped grants."""

import argparse
import concurrent.futures
import itertools
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
from gtc import spec  # noqa: E402

RX_PERIOD_NS = "6.43"
FIRST_TOP_COUNT = 110

# Where the generator queues the small frames
QUEUED_LINE = re.compile(r"^case fec: small frames queued by ([^,\n]+)", re.MULTILINE)
LATE = "frames queued by the last burst's start"
LATE_PASS = f"pass ({LATE})"
QUEUED = {"the end of the burst at 5500": False, "the last burst's start": True}


def full_grid():
    """Points of (frames, frame bytes, idle grant bytes, short grants), and the (frame bytes, idle grant
    bytes, short grants) run at the most frames that the page pool takes."""
    points = set()

    # Frame length and count behind the case's idle grant
    for size, count in itertools.product((1, 8, 16, 24, 32, 40, 48, 56, 64), (25, 60, 100, 110)):
        points.add((count, size, 1200, 1))

    # Idle grant from none to 2,000 bytes
    for idle, size, count in itertools.product((0, 400, 2000), (1, 40, 64), (25, 100, 110)):
        points.add((count, size, idle, 1))

    # Two and three short grants ahead
    for shorts, idle, size in itertools.product((2, 3), (0, 1200, 2000), (1, 40, 64)):
        points.add((100, size, idle, shorts))
    for shorts, size, count in itertools.product((2, 3), (16, 32), (60, 110)):
        points.add((count, size, 400, shorts))

    # Up to the page pool
    for size in (1, 40):
        points.add((115, size, 1200, 1))
    points.add((112, 40, 1200, 1))
    tops = set(itertools.product((1, 40, 64), (1200,), (1, 2, 3)))
    tops |= set(itertools.product((1, 64), (0, 2000), (1, 2, 3)))
    return sorted(points), sorted(tops)


def corner_grid():
    points = set()
    for size, idle in itertools.product((1, 16, 32, 40, 64), (0, 1200, 2000)):
        points.add((100, size, idle, 1))
    for size, count in itertools.product((1, 40), (25, 60, 110)):
        points.add((count, size, 1200, 1))
    for shorts in (2, 3):
        points.add((100, 40, 1200, shorts))
    points.add((112, 40, 1200, 1))
    tops = set(itertools.product((1, 40), (1200,), (1, 2, 3)))
    return sorted(points), sorted(tops)


def name_of(point):
    count, size, idle, shorts = point
    return f"n{count}_s{size}_i{idle}_k{shorts}"


def build_bench(rtl, out):
    """Build the bench on the RTL of one folder, with the Makefile's own target."""
    sources = " ".join(sorted(os.path.join(rtl, name) for name in os.listdir(rtl) if name.endswith(".sv")))
    bench_dir = os.path.join(out, "tb")
    binary = os.path.join(bench_dir, "verilator", "Vbilimbi_gtc_tb")
    print(f"sweep: building the bench on {rtl} in {bench_dir}", flush=True)
    subprocess.run(["make", "-s", "-C", ROOT, binary, f"SIM_DIR={bench_dir}", f"SIM_RTL={sources}",
                    "SIM_THREADS=4"], check=True)
    return binary


def generate(point, folder):
    """Write the fec case of one point, and return the reason of a refusal or the generator's output."""
    count, size, idle, shorts = point
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--out", folder,
         "--tiny-frames", str(count), "--tiny-size", str(size), "--idle-bytes", str(idle),
         "--short-drops", str(shorts), "fec"], capture_output=True, text=True)
    if result.returncode != 0:
        lines = result.stderr.strip().splitlines() or [f"exit {result.returncode}, no reason given"]
        return lines[-1], result.stdout
    return None, result.stdout


def pool_top(size, idle, shorts, out):
    """Most frames of one size that the generator accepts, counting up from FIRST_TOP_COUNT.

    Returns the count and the refusal of the next one, or the refused first count and None."""
    folder = os.path.join(out, "pool", f"s{size}_i{idle}_k{shorts}")
    refusal, _ = generate((FIRST_TOP_COUNT, size, idle, shorts), folder)
    if refusal:
        return FIRST_TOP_COUNT, None
    count = FIRST_TOP_COUNT

    # Every small frame takes a page, so the pool holds no more than its pages
    while count < spec.QUEUE_POOL_PAGES:
        refusal, _ = generate((count + 1, size, idle, shorts), folder)
        if refusal:
            return count, refusal
        count += 1
    return count, "the page pool is full"


def run_point(point, binary, out):
    name = name_of(point)
    cases = os.path.join(out, "cases", name)
    log = os.path.join(out, "logs", name + ".log")
    os.makedirs(os.path.dirname(log), exist_ok=True)

    # Write the case, which the generator may refuse near an edge
    refusal, report = generate(point, cases)
    if refusal:
        return point, "refused", refusal

    # Find where the generator queued the small frames
    # A point whose frames wait for the last burst does not test the grant
    # sized for them, so it is counted apart, and one without the line fails.
    found = QUEUED_LINE.findall(report)
    if len(found) != 1 or found[0] not in QUEUED:
        return point, "fail", "the generator does not say where the small frames are queued"
    late = QUEUED[found[0]]

    # Run the bench, whose last line before the simulator's own report decides
    start = time.monotonic()
    with open(log, "w") as handle:
        status = subprocess.run([binary, "+test=fec", f"+case_dir={os.path.join(cases, 'fec')}",
                                 f"+period_ns={RX_PERIOD_NS}"], stdout=handle, stderr=subprocess.STDOUT,
                                cwd=ROOT).returncode
    seconds = time.monotonic() - start
    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("- ")]
    errors = [line.split("ERROR ", 1)[1] for line in lines if "ERROR" in line]
    last = lines[-1] if lines else ""
    note = f" ({LATE})" if late else ""
    if last == "BENCH PASS" and status == 0 and not errors:
        return point, LATE_PASS if late else "pass", f"{seconds:.1f} s"
    if last == "BENCH FAIL" or errors:
        return point, "fail", ("; ".join(errors[:2]) or "BENCH FAIL") + note
    return point, "fail", f"no verdict (exit {status}, last line {last!r}){note}"


def run_all(task, items, jobs):
    """Run task on every item, jobs at a time, and yield each item with its result as it ends."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(task, *item): item for item in items}
        for future in concurrent.futures.as_completed(futures):
            try:
                yield futures[future], future.result()
            except Exception as error:  # noqa: BLE001
                yield futures[future], error


def main():
    parser = argparse.ArgumentParser(description="Run the fec case over its dropped-grant options.")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL to simulate")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "sweep_fec"), help="work folder")
    parser.add_argument("--grid", choices=("full", "corners"), default="full")
    parser.add_argument("--jobs", type=int, default=4, help="points run at once")
    options = parser.parse_args()

    points, tops = full_grid() if options.grid == "full" else corner_grid()
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)

    # Ask the generator for the most frames that the page pool takes
    results = []
    points = set(points)
    print(f"sweep: asking the generator for the most frames at {len(tops)} settings", flush=True)
    for (size, idle, shorts), found in run_all(lambda *combo: pool_top(*combo, out), tops, options.jobs):
        if isinstance(found, Exception):
            results.append(((FIRST_TOP_COUNT, size, idle, shorts), "fail", f"top count not found: {found}"))
            print(f"sweep: top count of s{size}_i{idle}_k{shorts} not found: {found}", flush=True)
            continue
        count, refusal = found
        if refusal is None:
            results.append(((count, size, idle, shorts), "refused", f"{count} frames refused, top not found"))
            print(f"sweep: s{size}_i{idle}_k{shorts} refused at {count} frames already", flush=True)
            continue
        points.add((count, size, idle, shorts))
        print(f"sweep: s{size}_i{idle}_k{shorts} takes at most {count} frames ({count + 1}: {refusal})",
              flush=True)
    points = sorted(points)

    binary = build_bench(os.path.abspath(options.rtl), out)
    print(f"sweep: {len(points)} points, {options.jobs} at a time", flush=True)

    # Run the points and report each as it ends
    jobs = [(point, binary, out) for point in points]
    for done, ((point, *_), result) in enumerate(run_all(run_point, jobs, options.jobs), 1):
        if isinstance(result, Exception):
            result = point, "fail", f"not run: {result}"
        results.append(result)
        _, verdict, detail = result
        print(f"sweep: {done}/{len(points)} {name_of(point)} {verdict}, {detail}", flush=True)

    # Write the table in grid order
    results.sort()
    table = os.path.join(out, "results.tsv")
    with open(table, "w") as handle:
        handle.write("frames\tframe_bytes\tidle_bytes\tshort_grants\tverdict\tdetail\n")
        for (count, size, idle, shorts), verdict, detail in results:
            handle.write(f"{count}\t{size}\t{idle}\t{shorts}\t{verdict}\t{detail}\n")
    counts = {verdict: sum(1 for _, got, _ in results if got == verdict)
              for verdict in ("pass", LATE_PASS, "fail", "refused")}
    late = [name_of(point) for point, verdict, _ in results if verdict == LATE_PASS]
    if late:
        print(f"sweep: {LATE} at {', '.join(late)}", flush=True)
    print(f"sweep: {counts['pass']} pass, {counts[LATE_PASS]} {LATE_PASS}, {counts['fail']} fail, "
          f"{counts['refused']} refused by the generator ({table})", flush=True)
    return 1 if counts["fail"] or counts["refused"] else 0


if __name__ == "__main__":
    sys.exit(main())
