#!/usr/bin/env python3
# Broken copy of the hand-off views

import os
import re
import sys


def edit(source, target, change):
    with open(source) as stream:
        text = stream.read()
    changed = change(text)
    if changed == text:
        sys.exit(f"break_views: nothing changed in {os.path.basename(source)}")
    with open(target, "w") as stream:
        stream.write(changed)
    print(f"break_views: broke {os.path.basename(target)}")


# move one lane pin to Metal3 and take the gate area off an input
def break_lef(text):
    text = re.sub(r"(PIN lane2_data\[3\]\n(?:(?!  END).*\n)*?\s+)LAYER Metal2 ;", r"\1LAYER Metal3 ;", text, count=1)
    return re.sub(r"(PIN tg_us_tick\n(?:(?!  END).*\n)*?)\s+ANTENNAGATEAREA [^\n]*\n", r"\1\n", text, count=1)


# drop the falling-edge hold arc of one frame input
def break_fast_liberty(text):
    start = text.index('pin("lane3_frame")')
    arc = text.index("timing_type : hold_falling;", start)
    opening = text.rindex("timing()", start, arc)
    depth = 0
    for position in range(text.index("{", opening), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[:opening] + text[position + 1:]
    return text


# a line that is not Liberty
def break_typical_liberty(text):
    return text.replace("library (graupel_seq_typical) {\n",
                        "library (graupel_seq_typical) {\n  this line is not Liberty\n", 1)


# drop the falling-edge input delays of one data bit
def break_sdc(text):
    return "".join(line for line in text.splitlines(True)
                   if not ("set_input_delay" in line and "-clock_fall" in line and "{lane1_data[4]}" in line))


# nominal capacitance at the fast corner, as the views had before they
# were extracted at sign-off's scale
def break_fast_spef(text):
    return re.sub(r"^\*C_UNIT [0-9.]+ PF$", "*C_UNIT 1 PF", text, count=1, flags=re.MULTILINE)


BREAKS = {
    "graupel_seq.lef": break_lef,
    "graupel_seq_fast.lib": break_fast_liberty,
    "graupel_seq_typical.lib": break_typical_liberty,
    "graupel_seq_func.sdc": break_sdc,
    "graupel_seq_fast.spef": break_fast_spef,
}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: break_views.py VIEWS COPY")
    source, target = sys.argv[1:]
    if not os.path.isdir(source):
        sys.exit(f"break_views: no views in {source}")
    os.makedirs(target, exist_ok=True)

    # link what stays as it is, and write broken copies of the rest
    for name in sorted(os.listdir(source)):
        path = os.path.join(source, name)
        if not os.path.isfile(path):
            continue
        if name in BREAKS:
            edit(path, os.path.join(target, name), BREAKS[name])
        else:
            os.symlink(os.path.abspath(path), os.path.join(target, name))
    missing = set(BREAKS) - set(os.listdir(target))
    if missing:
        sys.exit(f"break_views: {sorted(missing)} not found in {source}")


if __name__ == "__main__":
    main()
