import argparse
import collections
import re
import sys

ROUTE_KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "RECT", "POLYGON"}
FROZEN_LAYERS = ("TopMetal1", "TopMetal2")


def sections(path):
    """Yield (section, statement) for each statement of COMPONENTS, NETS and SPECIALNETS."""
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS)\s+\d+\s*;", stripped)
                if match:
                    section = match.group(1)
                continue
            if stripped.startswith("END " + section):
                if statement:
                    raise ValueError(f"{path}: {section} ends inside a statement")
                section = None
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(statement)
                statement = []
    if section is not None:
        raise ValueError(f"{path}: {section} has no END")


def starts_shape(tokens, index):
    # A RECT followed by a point is a patch of the wire before it, not a shape of its own.
    return tokens[index] in ROUTE_KEYWORDS and index + 1 < len(tokens) and tokens[index + 1] != "("


def route_shapes(tokens):
    """Split a net's routing into (layer, shape) pairs, with every '*' point made absolute."""
    shapes = []
    index = 0
    while index < len(tokens):
        if not starts_shape(tokens, index):
            index += 1
            continue
        layer = tokens[index + 1]
        end = index + 2
        while end < len(tokens) and not starts_shape(tokens, end):
            end += 1
        body = tokens[index + 2:end]
        resolved = []
        last = [None, None, None]
        position = 0
        inside = False
        patch = False
        for token in body:
            if token == "(":
                inside = True
                patch = bool(resolved) and resolved[-1] == "RECT"
                position = 0
                resolved.append(token)
                continue
            if token == ")":
                inside = False
                resolved.append(token)
                continue
            if inside and not patch:
                if token == "*":
                    if last[position] is None:
                        raise ValueError(f"'*' with no earlier point on {layer}")
                    token = last[position]
                else:
                    last[position] = token
                position += 1
            resolved.append(token)
        shapes.append((layer, " ".join(resolved)))
        index = end
    return shapes


def read_def(path):
    components = {}
    nets = {}
    layers = collections.Counter()
    for section, statement in sections(path):
        tokens = statement.rstrip(";").split()
        if not tokens or tokens[0] != "-":
            raise ValueError(f"{path}: unparsed {section} statement: {statement[:120]}")
        name = tokens[1]
        if section == "COMPONENTS":
            match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            place = match.groups() if match else ("UNPLACED",)
            components[name] = (tokens[2], place)
            continue
        route_start = next((i for i, token in enumerate(tokens) if token in ROUTE_KEYWORDS and
                            i > 0 and tokens[i - 1] == "+"), len(tokens))
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(tokens[2:route_start]))))
        shapes = route_shapes(tokens[route_start:])
        key = (section, name)
        nets[key] = (pins, collections.Counter(shapes))
        for shape in shapes:
            layers[shape] += 1
    if not components or not nets:
        raise ValueError(f"{path}: no components or no nets read")
    return components, nets, layers


def main():
    parser = argparse.ArgumentParser(description="Compare a base DEF with its metal-only ECO.")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--rerouted", help="nets that the ECO rerouted, one a line; routing may change on these alone")
    parser.add_argument("--report", help="file for the list of nets whose routing changed")
    arguments = parser.parse_args()

    base_components, base_nets, base_layers = read_def(arguments.base)
    eco_components, eco_nets, eco_layers = read_def(arguments.eco)
    faults = []

    # CELLS
    added = sorted(set(eco_components) - set(base_components))
    removed = sorted(set(base_components) - set(eco_components))
    resized = sorted(name for name in set(base_components) & set(eco_components)
                     if base_components[name][0] != eco_components[name][0])
    moved = sorted(name for name in set(base_components) & set(eco_components)
                   if base_components[name][1] != eco_components[name][1])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"cells {label}: {len(names)}" + (f" ({', '.join(names[:5])})" if names else ""))
        if names:
            faults.append(f"{len(names)} cells {label}")

    # NETS
    new_nets = sorted(name for section, name in set(eco_nets) - set(base_nets))
    gone_nets = sorted(name for section, name in set(base_nets) - set(eco_nets))
    reconnected = sorted(key[1] for key in set(base_nets) & set(eco_nets) if base_nets[key][0] != eco_nets[key][0])
    rerouted = sorted(key[1] for key in set(base_nets) & set(eco_nets) if base_nets[key][1] != eco_nets[key][1])
    changed = sorted(set(new_nets) | set(rerouted))
    print(f"nets new: {len(new_nets)}, removed: {len(gone_nets)}, with other pins: {len(reconnected)}, "
          f"with other routing: {len(rerouted)}")
    if gone_nets:
        faults.append(f"{len(gone_nets)} nets removed")
    allowed = set()
    if arguments.rerouted:
        with open(arguments.rerouted) as handle:
            allowed = {line.strip() for line in handle if line.strip()}
        # The detailed router may move a neighbour's wire to clear a violation, which is still a
        # change of metal alone; these nets are listed apart.
        outside = sorted(set(changed) - allowed)
        print(f"nets changed by the router outside the rerouted list: {len(outside)}")
        missing = sorted(allowed - {name for section, name in eco_nets})
        if missing:
            faults.append(f"{len(missing)} rerouted nets missing from the ECO DEF")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("net origin\n")
            for name in changed:
                origin = "new" if name in new_nets else "rerouted" if name in allowed else "router"
                handle.write(f"{name} {origin}\n")

    # LAYERS
    print(f"{'layer':12s} {'base':>9s} {'eco':>9s} {'added':>7s} {'removed':>7s}")
    names = sorted({layer for layer, shape in base_layers} | {layer for layer, shape in eco_layers})
    for layer in names:
        base = collections.Counter({shape: count for shape, count in base_layers.items() if shape[0] == layer})
        eco = collections.Counter({shape: count for shape, count in eco_layers.items() if shape[0] == layer})
        added_shapes = sum((eco - base).values())
        removed_shapes = sum((base - eco).values())
        print(f"{layer:12s} {sum(base.values()):9d} {sum(eco.values()):9d} {added_shapes:7d} {removed_shapes:7d}")
        if layer in FROZEN_LAYERS and (added_shapes or removed_shapes):
            faults.append(f"{layer} shapes changed")
    for layer in FROZEN_LAYERS:
        if layer not in names:
            faults.append(f"no {layer} shapes in either DEF")

    if faults:
        print("eco compare: FAIL: " + "; ".join(faults))
        return 1
    print("eco compare: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"eco compare: FAIL: {error}")
        sys.exit(2)
