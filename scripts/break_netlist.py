#!/usr/bin/env python3
import argparse
import os
import re
import sys

TIE_CELLS = {"0": ("sg13g2_tielo", "L_LO"), "1": ("sg13g2_tiehi", "L_HI")}
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)"


def fail(message):
    print(f"break netlist: FAIL, {message}")
    sys.exit(1)


def pin_direction(cell, pin, model_dirs):
    # The kit's Verilog model of the cell declares the pin's direction.
    for folder in model_dirs:
        if not os.path.isdir(folder):
            continue
        for name in sorted(os.listdir(folder)):
            if not name.endswith(".v"):
                continue
            with open(os.path.join(folder, name), errors="replace") as file:
                text = file.read()
            module = re.search(rf"\bmodule\s+{re.escape(cell)}\b(.*?)\bendmodule\b", text, re.S)
            if not module:
                continue
            for direction in ("input", "output"):
                if re.search(rf"\b{direction}\b[^;]*?\b{re.escape(pin)}\b[^;]*;", module.group(1)):
                    return direction
            fail(f"the model of {cell} in {name} has no pin {pin}")
    fail(f"no Verilog model of {cell} under {', '.join(model_dirs)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", required=True, help="instance name, without the escape")
    parser.add_argument("--pin", required=True, help="pin and bit, such as A_ADDR[3]")
    parser.add_argument("--value", required=True, choices=sorted(TIE_CELLS))
    parser.add_argument("--name", default="broken", help="prefix of the added net and cell")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    model_dirs = [os.path.join(kit, library, "verilog") for library in ("sg13g2_stdcell", "sg13g2_io", "sg13g2_sram")]

    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", arguments.pin)
    if not match:
        fail(f"pin {arguments.pin} is not NAME or NAME[BIT]")
    pin, bit = match.group(1), match.group(2)

    with open(arguments.netlist) as file:
        text = file.read()
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        fail(f"{arguments.netlist} is not a flat netlist of one module")

    # INSTANCE AND PIN
    name = re.escape(arguments.instance)
    instances = list(re.finditer(rf"^\s*(\w+)\s+(?:\\{name}\s|{name}\b)\s*\(", text, re.M))
    if len(instances) != 1:
        fail(f"{len(instances)} instances named {arguments.instance} in {arguments.netlist}")
    cell = instances[0].group(1)
    end = text.find(");", instances[0].end())
    body_start = instances[0].end()
    body = text[body_start:end]
    connection = re.search(rf"\.{pin}\s*\(", body)
    if not connection:
        fail(f"{arguments.instance} has no pin {pin} connected")
    depth = 1
    position = connection.end()
    while depth > 0:
        if body[position] == "(":
            depth += 1
        elif body[position] == ")":
            depth -= 1
        position += 1
    expression = body[connection.end():position - 1]
    expression_start = body_start + connection.end()

    # A bus pin is connected to a concatenation, most significant bit first.
    elements = []
    concatenation = re.fullmatch(r"\s*\{(.*)\}\s*", expression, re.S)
    if concatenation:
        offset = concatenation.start(1)
        inner = concatenation.group(1)
        for element in re.finditer(rf"\s*({IDENTIFIER})\s*(,|$)", inner):
            elements.append((element.group(1).rstrip(), offset + element.start(1)))
        if sum(len(element.group(0)) for element in re.finditer(rf"\s*({IDENTIFIER})\s*(,|$)", inner)) != len(inner):
            fail(f"{pin} of {arguments.instance}: unparsed connection {expression.strip()[:80]}")
        if bit is None or int(bit) >= len(elements):
            fail(f"{pin} of {arguments.instance} has {len(elements)} bits, bit {bit} asked for")
        net, start = elements[len(elements) - 1 - int(bit)]
    else:
        single = re.fullmatch(rf"\s*({IDENTIFIER})\s*", expression + " ")
        if bit not in (None, "0") or not single:
            fail(f"{pin} of {arguments.instance} is connected to {expression.strip()[:80]}, not to single bits")
        net, start = single.group(1).rstrip(), single.start(1)
    stop = start + len(net)
    if re.fullmatch(r"\d+'.*", net):
        fail(f"{arguments.pin} of {arguments.instance} is tied to {net} already")

    # DEFECT
    direction = pin_direction(cell, pin, model_dirs)
    new_net = f"{arguments.name}_net"
    tie_cell, tie_pin = TIE_CELLS[arguments.value]
    if re.search(rf"\b{arguments.name}_(net|tie)\b", text):
        fail(f"{arguments.netlist} already holds {arguments.name}_net or {arguments.name}_tie")
    if direction == "input":
        tied_net = new_net
    else:
        tied_net = net + " " if net.startswith("\\") else net
    text = text[:expression_start + start] + new_net + text[expression_start + stop:]

    declaration = re.search(r"^[ \t]*wire\b", text, re.M)
    if not declaration:
        fail(f"{arguments.netlist} declares no wire")
    text = text[:declaration.start()] + f" wire {new_net};\n" + text[declaration.start():]
    end_module = text.rfind("endmodule")
    text = text[:end_module] + f" {tie_cell} {arguments.name}_tie (.{tie_pin}({tied_net}));\n" + text[end_module:]

    with open(arguments.output, "w") as file:
        file.write(text)
    moved = "an input, now on a new net" if direction == "input" else f"an output, now on a new open net, and its net {net}"
    print(f"break netlist: {arguments.instance} ({cell}) pin {arguments.pin} was on {net}; {moved} tied to "
          f"{arguments.value} by {tie_cell} {arguments.name}_tie, in {arguments.output}")


if __name__ == "__main__":
    main()
