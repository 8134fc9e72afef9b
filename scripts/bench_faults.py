#!/usr/bin/env python3
"""Writes one copy of the sources for each fault of a list, each with its fault.

A fault is one edit of one RTL file: a text that must occur exactly once, and
its replacement. For each fault the script copies rtl/, models/, tb/ and
design.json from the sources into OUT/NAME/src, makes the edit, and
writes OUT/NAME/design.json (its paths pointing into that copy) and
OUT/NAME/mccall_ifu.toml, the sign-off configuration with its design line
pointing at that design.json. make check-ctrl-bench-case then runs the
testbench on each copy, and the bench must fail on every one.

The list has one fault a line, tab-separated: name, file under rtl/, text,
replacement, what the fault breaks. Lines that start with '#' are comments;
'\\n' in a text stands for a newline.

    python3 scripts/bench_faults.py --faults LIST --src DIR --config TOML --out DIR
"""

import argparse
import os
import re
import shutil
import sys


def fail(message):
    print("BENCH FAULTS FAIL: " + message)
    sys.exit(1)


def read_faults(path):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 5:
                fail("%s line %d has %d fields, not 5" % (path, number, len(fields)))
            name, rtl_file, old, new, what = fields
            if not re.match(r"^[a-z0-9_]+$", name):
                fail("%s line %d: name '%s' is not lower case, digits and _" % (path, number, name))
            if any(name == f[0] for f in faults):
                fail("%s line %d: name '%s' stands twice" % (path, number, name))
            faults.append((name, rtl_file, old.replace("\\n", "\n"), new.replace("\\n", "\n"), what))
    if not faults:
        fail("%s lists no fault" % path)
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", required=True)
    parser.add_argument("--src", required=True, help="the sources (rtl, models, tb, design.json)")
    parser.add_argument("--config", required=True, help="the sign-off configuration")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.config) as handle:
        config = handle.read()
    design_line = re.compile(r'^design = "[^"]*"$', re.M)
    if len(design_line.findall(config)) != 1:
        fail("%s has not exactly one design line" % args.config)

    for name, rtl_file, old, new, what in read_faults(args.faults):
        case = os.path.join(args.out, name)
        src = os.path.join(case, "src")
        if os.path.exists(case):
            shutil.rmtree(case)
        os.makedirs(src)
        for folder in ("rtl", "models", "tb"):
            shutil.copytree(os.path.join(args.src, folder), os.path.join(src, folder))
        shutil.copy(os.path.join(args.src, "design.json"), src)

        target = os.path.join(src, "rtl", rtl_file)
        if not os.path.isfile(target):
            fail("%s: rtl/%s is not in %s" % (name, rtl_file, args.src))
        with open(target) as handle:
            text = handle.read()
        count = text.count(old)
        if count != 1:
            fail("%s: the text to replace occurs %d times in rtl/%s" % (name, count, rtl_file))
        with open(target, "w") as handle:
            handle.write(text.replace(old, new))

        with open(os.path.join(src, "design.json")) as handle:
            design = handle.read()
        design = re.sub(r'"(rtl|models|tb)([/"])', lambda m: '"%s/%s%s' % (src, m.group(1), m.group(2)), design)
        design_path = os.path.join(case, "design.json")
        with open(design_path, "w") as handle:
            handle.write(design)
        with open(os.path.join(case, "mccall_ifu.toml"), "w") as handle:
            handle.write(design_line.sub('design = "%s"' % design_path, config))
        print("FAULT %s: rtl/%s, %s" % (name, rtl_file, what))


if __name__ == "__main__":
    main()
