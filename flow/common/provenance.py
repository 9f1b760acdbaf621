#!/usr/bin/env python3
"""Tool versions and processor of this build, for its run record."""

import os
import platform
import re
import shutil
import subprocess
import sys

TOOLS = [
    ("OpenROAD", ["openroad", "-version"]),
    ("Yosys", ["yosys", "-V"]),
    ("Icarus", ["iverilog", "-V"]),
    ("Verilator", ["verilator", "--version"]),
    ("KLayout", ["klayout", "-v"]),
    ("signoff", ["signoff", "--version"]),
]

# glibc's feature words: (CPUID leaf index, register, bit); libm picks its code by these
EXTENSIONS = [
    ("sse2", 0, 3, 26),
    ("sse4_1", 0, 2, 19),
    ("sse4_2", 0, 2, 20),
    ("avx", 0, 2, 28),
    ("fma", 0, 2, 12),
    ("avx2", 1, 1, 5),
    ("avx512f", 1, 1, 16),
    ("fma4", 2, 2, 16),
]

LOADER = "/lib64/ld-linux-x86-64.so.2"


def first_line(command):
    result = subprocess.run(command, stdin=subprocess.DEVNULL, capture_output=True, text=True, timeout=120)
    lines = [line.strip() for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    if result.returncode != 0 or not lines:
        raise RuntimeError(f"{command[0]} exited with {result.returncode}")
    return lines[0]


def processor():
    fields = {}
    count = 0
    with open("/proc/cpuinfo") as handle:
        for line in handle:
            key, _, value = line.partition(":")
            key = key.strip()
            if key == "processor":
                count += 1
            elif key in ("model name", "cpu family", "model") and key not in fields:
                fields[key] = value.strip()
    missing = {"model name", "cpu family", "model"} - fields.keys()
    if missing:
        raise RuntimeError(f"/proc/cpuinfo has no {', '.join(sorted(missing))}")
    return f"{fields['model name']}, family {fields['cpu family']} model {fields['model']}, {count} processors"


def feature_words():
    # the loader reports both what the processor offers (cpuid) and what glibc uses (active),
    # after GLIBC_TUNABLES has masked its share
    result = subprocess.run([LOADER, "--list-diagnostics"], capture_output=True, text=True, timeout=60)
    pattern = re.compile(r"x86\.cpu_features\.features\[0x([0-9a-f]+)\]\.(cpuid|active)\[0x([0-9a-f]+)\]=0x([0-9a-f]+)")
    words = {}
    for line in result.stdout.splitlines():
        match = pattern.fullmatch(line.strip())
        if match:
            index, kind, register, value = match.groups()
            words[(kind, int(index, 16), int(register, 16))] = int(value, 16)
    if result.returncode != 0 or not words:
        raise RuntimeError(f"{LOADER} --list-diagnostics gave no feature words")
    return words


def extensions(words, kind):
    names = []
    for name, index, register, bit in EXTENSIONS:
        key = (kind, index, register)
        if key not in words:
            raise RuntimeError(f"no {kind} word {index}.{register} for {name}")
        if words[key] >> bit & 1:
            names.append(name)
    return names


def main():
    lines = []
    failed = 0

    for name, command in TOOLS:
        try:
            lines.append((name, f"{first_line(command)}, {shutil.which(command[0])}"))
        except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
            lines.append((name, f"MISSING ({error})"))
            failed += 1

    try:
        lines.append(("processor", processor()))
        words = feature_words()
        offered = extensions(words, "cpuid")
        active = extensions(words, "active")
        absent = [name for name, *_ in EXTENSIONS if name not in offered]
        masked = [name for name in offered if name not in active]
        lines.append(("extensions", " ".join(offered) + (f" (not {' '.join(absent)})" if absent else "")))
        tunables = os.environ.get("GLIBC_TUNABLES", "")
        lines.append(("glibc uses", " ".join(active) + (f" (masked {' '.join(masked)} by {tunables})" if masked else "")))
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        lines.append(("extensions", f"UNREAD ({error})"))
        failed += 1

    lines.append(("system", f"{platform.system()} {platform.release()}, glibc {platform.libc_ver()[1]}"))

    prefix = "# " if "--comment" in sys.argv[1:] else ""
    print(f"{prefix}provenance")
    for name, value in lines:
        print(f"{prefix}  {name:<11}{value}")
    if failed:
        print(f"{prefix}provenance: {failed} item(s) could not be read")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
