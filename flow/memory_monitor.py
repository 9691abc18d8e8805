#!/usr/bin/env python3
"""Samples the memory of running sign-off runs and of the machine, beside make signoff."""

import argparse
import os
import signal
import sys
import time

MIB = 1024 * 1024


def machine_used():
    fields = {}
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            name, value = line.split(":", 1)
            fields[name] = int(value.split()[0]) * 1024
    return fields["MemTotal"] - fields["MemAvailable"]


def processes():
    parents = {}
    names = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                text = stat.read()
        except OSError:
            continue
        pid = int(entry)
        # The command name may hold spaces and parentheses, so split at the last one
        head, _, rest = text.rpartition(")")
        names[pid] = head.split("(", 1)[1]
        parents[pid] = int(rest.split()[1])
    return parents, names


def command_line(pid):
    try:
        with open(f"/proc/{pid}/cmdline", "rb") as cmdline:
            return [word.decode(errors="replace") for word in cmdline.read().split(b"\0") if word]
    except OSError:
        return []


def signoff_config(words):
    # The installed command runs as an interpreter whose arguments name signoff
    # before "run", so "run" is looked for anywhere after such an argument.
    for index, word in enumerate(words[:-1]):
        if word == "run" and words[index + 1].endswith(".toml"):
            if any("signoff" in earlier for earlier in words[:index]):
                return words[index + 1]
    return None


def watched(config, wanted):
    if not wanted:
        return True
    return config in wanted or os.path.basename(config) in wanted


def process_memory(pid):
    """Pss in bytes, or RSS where smaps_rollup can't be read; None once the process is gone."""
    try:
        with open(f"/proc/{pid}/smaps_rollup") as rollup:
            for line in rollup:
                if line.startswith("Pss:"):
                    return int(line.split()[1]) * 1024, "pss"
    except OSError:
        pass
    try:
        with open(f"/proc/{pid}/status") as status:
            for line in status:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1]) * 1024, "rss"
    except OSError:
        return None
    # Kernel threads and zombies have no VmRSS
    return 0, "pss"


def sample(wanted):
    parents, names = processes()
    children = {}
    for pid, parent in parents.items():
        children.setdefault(parent, []).append(pid)

    configs = {}
    for pid in parents:
        config = signoff_config(command_line(pid))
        if config and watched(config, wanted):
            configs[pid] = config

    # A run's own workers may carry its command line, so only the topmost counts
    runs = {}
    for pid, config in configs.items():
        ancestor = parents.get(pid, 0)
        nested = False
        while ancestor > 1:
            if configs.get(ancestor) == config:
                nested = True
                break
            ancestor = parents.get(ancestor, 0)
        if not nested:
            runs.setdefault(config, []).append(pid)

    result = {}
    rss_fallbacks = 0
    for config, roots in runs.items():
        tree = []
        pending = list(roots)
        while pending:
            pid = pending.pop()
            tree.append(pid)
            pending.extend(children.get(pid, []))
        total = 0
        largest = (0, "")
        for pid in set(tree):
            memory = process_memory(pid)
            if memory is None:
                continue
            size, kind = memory
            if kind == "rss":
                rss_fallbacks += 1
            total += size
            if pid not in roots and size > largest[0]:
                largest = (size, names.get(pid, "?"))
        result[config] = (total, largest[1], largest[0])
    return result, rss_fallbacks


def clock(seconds):
    return time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(seconds))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="sample log; the summary is appended to it")
    parser.add_argument("--stop-file", help="stop once this file exists (default: LOG.stop)")
    parser.add_argument("--config", action="append", default=[],
                        help="watch only this configuration (path or file name); one that never runs fails")
    parser.add_argument("--interval", type=float, default=2.0, help="seconds between samples")
    arguments = parser.parse_args()
    stop_file = arguments.stop_file or arguments.log + ".stop"
    if os.path.exists(stop_file):
        os.remove(stop_file)

    stopping = False

    def stop(signum, frame):
        nonlocal stopping
        stopping = True

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)

    samples = 0
    machine_peak = (0, 0.0)
    seen = {}
    rss_samples = 0
    log = open(arguments.log, "w", buffering=1)
    log.write(f"memory monitor pid {os.getpid()}, every {arguments.interval:g} s, "
              f"watching {', '.join(arguments.config) or 'every signoff run'}\n")
    log.write("time                 machine_used_mib  runs (config=mib:largest_descendant)\n")

    while not stopping and not os.path.exists(stop_file):
        now = time.time()
        try:
            used = machine_used()
            runs, rss_fallbacks = sample(arguments.config)
        except (OSError, ValueError, KeyError, IndexError) as error:
            log.write(f"{clock(now)}  unreadable sample: {error}\n")
        else:
            samples += 1
            if rss_fallbacks:
                rss_samples += 1
            if used > machine_peak[0]:
                machine_peak = (used, now)
            columns = []
            for config, (total, largest, largest_size) in sorted(runs.items()):
                record = seen.setdefault(config, {"first": now, "peak": (-1, now, "", 0)})
                record["last"] = now
                if total > record["peak"][0]:
                    record["peak"] = (total, now, largest, largest_size)
                columns.append(f"{config}={total // MIB}:{largest or '-'}")
            note = f"  rss for {rss_fallbacks}" if rss_fallbacks else ""
            log.write(f"{clock(now)}  {used // MIB:16d}  {' '.join(columns)}{note}\n")
        # Sleep in short steps so that a stop file is seen soon
        deadline = now + arguments.interval
        while not stopping and time.time() < deadline:
            time.sleep(min(0.2, max(0.0, deadline - time.time())))

    # Summary
    lines = ["summary"]
    failed = False
    if samples == 0:
        lines.append("memory monitor FAILED: no sample could be read")
        failed = True
    else:
        lines.append(f"samples: {samples}, memory as Pss"
                     + (f", RSS in {rss_samples} samples where smaps_rollup was unreadable" if rss_samples else ""))
        lines.append(f"machine peak used: {machine_peak[0] // MIB} MiB at {clock(machine_peak[1])}")
        for config, record in sorted(seen.items()):
            total, at, largest, largest_size = record["peak"]
            wall = record["last"] - record["first"]
            lines.append(f"run {config}: first seen {clock(record['first'])}, last seen {clock(record['last'])}, "
                         f"wall {wall:.0f} s, peak {total // MIB} MiB at {clock(at)}, "
                         f"largest descendant {largest or '-'} {largest_size // MIB} MiB")
        for config in arguments.config:
            if not any(watched(name, [config]) for name in seen):
                lines.append(f"memory monitor FAILED: {config} was never seen running")
                failed = True
        if not seen:
            lines.append("memory monitor FAILED: no signoff run was seen")
            failed = True
    for line in lines:
        log.write(line + "\n")
        print(line)
    log.close()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
