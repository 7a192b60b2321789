#!/usr/bin/env python3
"""Writes a copy of a DEF with one spare removed, with one spare's output joined to logic, or with
one input of a used spare (SPARE/PIN) put back on its cluster's low tie."""
import re
import sys

source, target, spoil, spare = sys.argv[1:5]
text = open(source).read()
if spoil == "remove":
    text, count = re.subn(r"\n\s*- %s \S+ \+ [^;]*;" % re.escape(spare), "", text, count=1)
    text = re.sub(r"\( %s \S+ \)" % re.escape(spare), "", text)
elif spoil == "connect":
    # the first multi-pin logic net takes the spare's output Y as one more pin
    match = re.search(r"\n(\s*- (_\d+_) \( \S+ \S+ \))", text)
    text, count = text.replace(match.group(1), match.group(1) + " ( %s Y )" % spare, 1), 1
elif spoil == "tie":
    inst, pin = spare.split("/")
    cluster = "_".join(inst.split("_")[:2])
    entry = r"\( %s %s \)" % (re.escape(inst), re.escape(pin))
    text, count = re.subn(r" " + entry, "", text, count=1)
    low = re.search(r"\n(\s*- %s_low )" % re.escape(cluster), text)
    if count == 1 and low:
        text = text.replace(low.group(1), low.group(1) + "( %s %s ) " % (inst, pin), 1)
    else:
        count = 0
else:
    sys.exit("unknown spoil %s" % spoil)
if count != 1:
    sys.exit("FAIL %s not found in %s" % (spare, source))
open(target, "w").write(text)
