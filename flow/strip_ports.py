#!/usr/bin/env python3
import re
import sys

removed = set(sys.argv[1:])
text = sys.stdin.read()
header_end = text.index(");")
header = text[:header_end]
for name in removed:
    header = re.sub(r"\s*\b%s\b,?" % re.escape(name), "", header)
header = re.sub(r",\s*$", "", header)
body = text[header_end:]
for name in removed:
    body = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(name), r"\1wire\2", body, flags=re.M)
sys.stdout.write(header + body)
