#!/usr/bin/env python3
"""Write the bench's scan enable signals: the lanes' scan_en ports and the nets of every SE pin of the netlists."""
import re
import sys
from pathlib import Path

kit_dir = Path(sys.argv[1])
output = Path(sys.argv[2])
netlists = sys.argv[3:]

# Kit cells with an SE pin (scan flops and clock gates)
se_cells = set()
header = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)", re.M)
for path in sorted(kit_dir.glob("asap7sc7p5t_*.v")):
    for match in header.finditer(path.read_text()):
        if "SE" in re.split(r"[\s,]+", match.group(2)):
            se_cells.add(match.group(1))
if not se_cells:
    sys.exit(f"xcheck: no kit cell with an SE pin in {kit_dir}")

# Instances of each netlist module
attribute = re.compile(r"\(\*.*?\*\)", re.S)
comment = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
module_block = re.compile(r"^\s*module\s+(\\\S+|\w+)(.*?)^\s*endmodule\b", re.S | re.M)
instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
kit_line = re.compile(r"^\s*(\w+)_ASAP7_75t_(?:R|L|SL)\s", re.M)
keywords = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor"}


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


modules = {}
for netlist in netlists:
    text = comment.sub("", attribute.sub("", Path(netlist).read_text()))
    for block in module_block.finditer(text):
        name = block.group(1).lstrip("\\")
        cells = [(match.group(1), match.group(2).lstrip("\\"), match.group(3))
                 for match in instance.finditer(block.group(2))
                 if match.group(1) not in keywords]
        # Every SE cell named in the text must have been read as an instance
        named = sum(1 for match in kit_line.finditer(block.group(2)) if match.group(1) in se_cells)
        read = sum(1 for cell, *_ in cells if base_name(cell) in se_cells)
        if read != named:
            sys.exit(f"xcheck: {netlist} module {name} names {named} SE cells, {read} read as instances")

        # A black box stub of the lane in the top netlist must not hide the lane netlist
        if len(cells) >= len(modules.get(name, [])):
            modules[name] = cells


def segment(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return f"\\{name} "


# Each SE pin is checked through the net on it, because Icarus takes minutes to
# resolve one hierarchical name per pin on a full netlist. A pin tied to a
# constant, or left open, is checked at the pin itself.
se_connection = re.compile(r"\.SE\s*\(\s*(\\\S+|[A-Za-z_][\w$]*)\s*(\[\s*\d+\s*\])?\s*\)")


def walk(module, path, nets, pins):
    for cell, name, connections in modules[module]:
        if cell in modules:
            walk(cell, f"{path}.{segment(name)}", nets, pins)
            continue
        if base_name(cell) not in se_cells:
            continue
        pins.append(f"{path}.{segment(name)}.SE")
        net = se_connection.search(connections)
        if net:
            signal = f"{path}.{segment(net.group(1).lstrip(chr(92)))}{(net.group(2) or '').replace(' ', '')}"
        else:
            signal = pins[-1]
        nets[signal] = nets.get(signal, 0) + 1


# Walk down from the top netlist, or from each lane under an RTL top
nets = {f"dut.u_lane{lane}.scan_en": 0 for lane in range(4)}
pins = []
if "kenitra_nse" in modules:
    walk("kenitra_nse", "dut", nets, pins)
elif "nse_lane" in modules:
    for lane in range(4):
        walk("nse_lane", f"dut.u_lane{lane}", nets, pins)
elif netlists:
    sys.exit("xcheck: no kenitra_nse or nse_lane module in " + " ".join(netlists))

signals = list(nets)
labels = []
for index, (signal, count) in enumerate(nets.items()):
    if index < 4:
        labels.append(f"lane port on {count} SE pins" if count else "lane port")
    elif signal.endswith(".SE"):
        labels.append("SE pin")
    else:
        labels.append(f"net on {count} SE pins")
lines = [f"localparam integer SCAN_ENABLE_SIGNALS = {len(signals)};",
         f"localparam integer SCAN_ENABLE_SE_PINS = {len(pins)};",
         "wire [SCAN_ENABLE_SIGNALS-1:0] scan_enable_signals;"]
lines += [f"assign scan_enable_signals[{index}] = {signal};" for index, signal in enumerate(signals)]
lines += ["", "function automatic string scan_enable_name(input integer index);", "  case (index)"]
lines += [f'    {index}: return "{signal.replace(chr(92), chr(92) * 2)} ({label})";'
          for index, (signal, label) in enumerate(zip(signals, labels))]
lines += ['    default: return "?";', "  endcase", "endfunction"]
output.write_text("\n".join(lines) + "\n")
(output.parent / "scan_enable_pins.txt").write_text("\n".join(pins) + "\n")
print(f"xcheck: {len(signals)} scan enable signals, the 4 lane ports and the nets of {len(pins)} SE pins")
