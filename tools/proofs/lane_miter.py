"""Writes the miter of the frozen and the mutated lane cut for the fill proof."""
import re
import sys

cut, miter = sys.argv[1], sys.argv[2]

# Ports of the frozen cut, in file order
ports = []
module = None
for line in open(cut):
    words = line.split()
    if words[:1] == ["module"]:
        module = words[1]
    match = re.match(r"\s*wire (?:width (\d+) )?(input|output) \d+ \\(\S+)", line)
    if module == "\\gce_lane_frozen_cut" and match:
        ports.append((match.group(3), match.group(2), int(match.group(1) or 1)))
if not ports:
    sys.exit(f"lane_miter: no ports of gce_lane_frozen_cut in {cut}")


def name(text):
    return text if re.fullmatch(r"[A-Za-z_]\w*", text) else "\\" + text + " "


def copy(side, port):
    return name(f"{side}.{port}")


inputs = [port for port in ports if port[1] == "input"]
outputs = [port for port in ports if port[1] == "output"]
macros = sorted({port.rsplit(".", 1)[0] for port, _, _ in outputs if port.endswith("u_macro.wd_in")})
if len(macros) != 4:
    sys.exit(f"lane_miter: {len(macros)} residual macros in the cut, not 4")
special = {"fill_slot", "fill_low"} | {f"{macro}.wd_in" for macro in macros}

lines = ["module gce_lane_fill_miter ("]
lines.append(",\n".join(f"  input logic [{width - 1}:0] {name(port)}" for port, _, width in inputs))
lines.append(");")
lines.append("")

# Both copies, all inputs shared
for side in ("frozen", "mutant"):
    for port, _, width in outputs:
        lines.append(f"  logic [{width - 1}:0] {copy(side, port)};")
lines.append("")
for side in ("frozen", "mutant"):
    links = [f"    .{name(port)}({name(port)})" for port, _, _ in inputs]
    links += [f"    .{name(port)}({copy(side, port)})" for port, _, _ in outputs]
    lines.append(f"  gce_lane_{side}_cut {side} (")
    lines.append(",\n".join(links))
    lines.append("  );")
    lines.append("")

# Same start
lines.append("  logic started = 1'b0;")
lines.append("")
lines.append("  always_ff @(posedge clk)")
lines.append("    started <= 1'b1;")
lines.append("")

slot = (copy("frozen", "fill_slot"), copy("mutant", "fill_slot"))
low = (copy("frozen", "fill_low"), copy("mutant", "fill_low"))
lines.append("  always_comb begin")
lines.append("    if (!started)")
lines.append(f"      assume ({slot[0]} == {slot[1]} && {low[0]} == {low[1]});")
lines.append("")

# A fill residual never meets a row of the second pass being written back
lines.append("`ifdef FILL_RULE")
lines.append(f"    assume (!({name('in_valid.q')} && {name('in_kind.q')} && {name('write_valid.q')}));")
lines.append(f"    cover ({low[0]} != {low[1]});")
lines.append("`endif")
lines.append("")

# Fill pair register
lines.append(f"    assert ({slot[0]} == {slot[1]});")
lines.append(f"    assert (!{slot[0]}[0] || {low[0]} == {low[1]});")
lines.append("")

# Residual macros, write data only where it is written
for macro in macros:
    written = f"{copy('frozen', macro + '.ce_in')} && {copy('frozen', macro + '.we_in')}"
    lines.append(f"    assert (!({written}) || {copy('frozen', macro + '.wd_in')} == {copy('mutant', macro + '.wd_in')});")
lines.append("")

# Ports, next register values and every other cell pin
for port, _, _ in outputs:
    if port not in special:
        lines.append(f"    assert ({copy('frozen', port)} == {copy('mutant', port)});")
lines.append("  end")
lines.append("")
lines.append("endmodule")

with open(miter, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"lane_miter: {len(inputs)} inputs, {len(outputs)} outputs compared, {len(macros)} residual macros")
