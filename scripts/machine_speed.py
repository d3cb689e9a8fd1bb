#!/usr/bin/env python3
"""Writes what the build machine is and how fast it runs a fixed load.

make signoff calls it first, so that the stage times of a run can be set
beside another machine's. The load is SHA-256 over 8 GB in one process,
then in one process a core at once; the figures are seconds, lower is
faster, and the ratio of the two shows how well the cores scale.

    machine_speed.py OUTPUT
"""
import hashlib
import multiprocessing
import os
import platform
import sys
import time

BLOCK = b"\x5a" * (1 << 20)
BLOCKS = 8192


def load(_=None):
    digest = hashlib.sha256()
    for _ in range(BLOCKS):
        digest.update(BLOCK)
    return digest.hexdigest()


def timed(cores):
    started = time.perf_counter()
    if cores == 1:
        load()
    else:
        with multiprocessing.Pool(cores) as pool:
            pool.map(load, range(cores))
    return time.perf_counter() - started


def cpu_model():
    try:
        with open("/proc/cpuinfo") as handle:
            for line in handle:
                if line.startswith("model name"):
                    return line.split(":", 1)[1].strip()
    except OSError:
        pass
    return platform.processor() or "unknown"


def memory_gb():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemTotal:"):
                return int(line.split()[1]) / (1 << 20)
    raise SystemExit("machine_speed: no MemTotal in /proc/meminfo")


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    cores = os.cpu_count() or 1
    single = timed(1)
    every = timed(cores)
    lines = [
        f"date {time.strftime('%Y-%m-%d %H:%M:%S %Z')}",
        f"cpu {cpu_model()}",
        f"cores {cores}",
        f"memory_gb {memory_gb():.1f}",
        f"sha256_8gb_one_core_s {single:.2f}",
        f"sha256_8gb_every_core_s {every:.2f}",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(sys.argv[1])), exist_ok=True)
    with open(sys.argv[1], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
