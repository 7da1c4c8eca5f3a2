"""Turns one output port of a flat netlist into an inner wire."""
import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"drop_output: no port {port}")
kept = ", ".join(name for name in ports if name != port)
text = text[: header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(rf"\boutput\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;", rf"wire \1{port};", text)
if count != 1:
    sys.exit(f"drop_output: no output declaration of {port}")
sys.stdout.write(text)
