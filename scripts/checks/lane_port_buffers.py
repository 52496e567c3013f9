#!/usr/bin/env python3
"""Top ports wired only to lane pins: the lane must buffer each such pin itself.

usage: lane_port_buffers.py TOP_NETLIST LANE_NETLIST
"""
import re
import sys

CLOCK_PORTS = {"clk", "ring_clk", "test_clk"}
BUFFER_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)


def fail(message):
    print(f"LANE PORT BUFFERS FAIL: {message}")
    sys.exit(1)


def module_body(text, name):
    match = re.search(r"^module\s+" + re.escape(name) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {name}")
    return match.group(1)


def ports(body):
    result = {}
    for line in body.splitlines():
        match = DECLARATION.match(line)
        if not match:
            continue
        direction, msb, lsb, name = match.groups()
        bits = [name] if msb is None else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
        for bit in bits:
            result[bit] = direction
    return result


def statements(body):
    for statement in body.split(";"):
        statement = statement.strip()
        if statement and not re.match(r"^(\(|input\b|output\b|wire\b|inout\b|assign\b)", statement):
            yield statement + ";"


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def instances(body, widths):
    """(cell, instance, pin, net) for every bit of every connection"""
    for statement in statements(body):
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        cell, instance = match.group(1), net_name(match.group(2))
        for pin, value in CONNECTION.findall(match.group(3)):
            if value.startswith("{"):
                parts = [net_name(part) for part in value[1:-1].split(",")]
                width = widths.get((cell, pin), len(parts))
                if width != len(parts):
                    fail(f"{instance}.{pin}: {len(parts)} bits against a width of {width}")
                for index, part in enumerate(parts):
                    yield cell, instance, f"{pin}[{width - 1 - index}]", part
            elif value:
                yield cell, instance, pin, net_name(value)


def main():
    if len(sys.argv) != 3:
        fail("usage: lane_port_buffers.py TOP_NETLIST LANE_NETLIST")
    top_text = open(sys.argv[1]).read()
    lane_text = open(sys.argv[2]).read()

    lane_body = module_body(lane_text, "nse_lane")
    lane_ports = ports(lane_body)
    widths = {}
    for bit in lane_ports:
        name = bit.split("[")[0]
        widths[("nse_lane", name)] = widths.get(("nse_lane", name), 0) + 1
    for name, width in list(widths.items()):
        if width == 1 and name[1] in lane_ports:
            del widths[name]

    # Loads and drivers of the lane's port nets
    lane_pins = {}
    for cell, instance, pin, net in instances(lane_body, {}):
        if net in lane_ports:
            lane_pins.setdefault(net, []).append((cell, instance, pin))

    top_body = module_body(top_text, "kenitra_nse")
    top_ports = ports(top_body)
    top_pins = {}
    for cell, instance, pin, net in instances(top_body, widths):
        if net in top_ports:
            top_pins.setdefault(net, []).append((cell, instance, pin))

    checked = 0
    problems = []
    for port, direction in sorted(top_ports.items()):
        if port in CLOCK_PORTS:
            continue
        pins = top_pins.get(port, [])
        if not pins or any(cell != "nse_lane" for cell, _, _ in pins):
            continue
        for _, instance, pin in pins:
            if pin not in lane_ports:
                problems.append(f"{port}: {instance}/{pin} is no lane port")
                continue
            inside = lane_pins.get(pin, [])
            if not inside:
                problems.append(f"{port}: {instance}/{pin} meets nothing inside the lane")
                continue
            for cell, lane_instance, lane_pin in inside:
                if not BUFFER_CELL.match(cell):
                    problems.append(f"{port}: {instance}/{pin} meets {lane_instance}/{lane_pin} ({cell})")
                elif lane_ports[pin] == "input" and lane_pin != "A":
                    problems.append(f"{port}: {instance}/{pin} meets {lane_instance}/{lane_pin}")
                elif lane_ports[pin] == "output" and lane_pin != "Y":
                    problems.append(f"{port}: {instance}/{pin} meets {lane_instance}/{lane_pin}")
        checked += 1

    if checked == 0:
        fail("no top port reaches only lane pins")
    for problem in problems[:20]:
        print(problem)
    print(f"FIGURE lane_only_ports {checked}")
    print(f"FIGURE lane_only_ports_unbuffered {len(problems)}")
    if problems:
        fail(f"{len(problems)} lane pins behind top ports have no buffer inside the lane")
    print("LANE PORT BUFFERS PASS")


if __name__ == "__main__":
    main()
