"""Floorplan and scan rules for a placed level."""

import fnmatch
import json
import re
import sys

import odb

PASS_THROUGH = ("BUF", "INV", "HB")

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def top_layer_of(range_text):
    return range_text.split("-")[-1]


def pin_edge(block, box):
    die = block.getDieArea()
    edges = []
    if box.xMin() <= die.xMin():
        edges.append("west")
    if box.xMax() >= die.xMax():
        edges.append("east")
    if box.yMin() <= die.yMin():
        edges.append("south")
    if box.yMax() >= die.yMax():
        edges.append("north")
    return edges


def is_pass_through(inst):
    return inst.getMaster().getName().startswith(PASS_THROUGH)


def reached_sinks(net, seen=None):
    """Input pins and ports that a net reaches, through buffers and inverters."""
    seen = seen if seen is not None else set()
    sinks = []
    if net is None or net.getId() in seen:
        return sinks
    seen.add(net.getId())
    for term in net.getBTerms():
        if term.getIoType() == "OUTPUT":
            sinks.append(term)
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_pass_through(inst):
            for out in inst.getITerms():
                if out.isOutputSignal():
                    sinks.extend(reached_sinks(out.getNet(), seen))
        else:
            sinks.append(iterm)
    return sinks


def check_settings(targets, settings):
    floorplan = settings["floorplan"]
    if "utilization" in targets:
        wanted = targets["utilization"]
        check("settings utilization",
              abs(floorplan["utilization"] - wanted["start"]) <= wanted["tolerance"],
              f"{floorplan['utilization']} for {wanted['start']}")
    if "channels" in targets:
        check("settings channels", floorplan["channel_um"] <= targets["channels"]["max_um"],
              f"{floorplan['channel_um']} um")
    aspect = targets["aspect"]
    ratio = aspect["height"] / aspect["width"]
    check("settings aspect",
          abs(floorplan["height_to_width"] - ratio) <= aspect["tolerance"] * ratio,
          f"height {floorplan['height_to_width']} x width")
    top = targets["routing"]["top_layer"]
    for key in ("signal_layers", "clock_layers"):
        check(f"settings {key}", top_layer_of(floorplan[key]) == top,
              f"{floorplan[key]}, top layer {top}")
    check("settings power pins", settings["pdn"]["pin_layer"] == targets["power_pins"]["layer"],
          settings["pdn"]["pin_layer"])
    check("settings scan chains", settings["place"]["scan_chains"] == targets["scan"]["chains"],
          str(settings["place"]["scan_chains"]))


def check_outline(targets, block):
    core = block.getCoreArea()
    die = block.getDieArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    prop = odb.dbDoubleProperty.find(block, "start_cell_area_um2")
    if "utilization" not in targets:
        pass
    elif prop is None:
        check("starting utilization", False, "the database has no start_cell_area_um2")
    else:
        start = prop.getValue() / core_area
        wanted = targets["utilization"]
        check("starting utilization", abs(start - wanted["start"]) <= wanted["tolerance"],
              f"{100 * start:.1f}% of a {core_area:.0f} um2 core")
    aspect = targets["aspect"]
    for name, box in (("core", core), ("die", die)):
        width = microns(block, box.dx())
        height = microns(block, box.dy())
        ratio = (height / width) / (aspect["height"] / aspect["width"])
        check(f"{name} aspect", abs(ratio - 1) <= aspect["tolerance"],
              f"{width:.2f} x {height:.2f} um")


def check_pins(targets, block):
    wrong = []
    count = 0
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        edge = next(rule["edge"] for rule in targets["pins"]
                    if fnmatch.fnmatchcase(name, rule["ports"]))
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        count += 1
        if not boxes:
            wrong.append(f"{name} has no pin")
            continue
        sides = set()
        for box in boxes:
            sides.update(pin_edge(block, box))
        if sides != {edge}:
            wrong.append(f"{name} on {'/'.join(sorted(sides)) or 'no edge'}, not {edge}")
    check("pin sides", not wrong, f"{count} ports" if not wrong else "; ".join(wrong[:10]))


def check_layers(targets, block, tech):
    top = tech.findLayer(targets["routing"]["top_layer"])
    level = block.getMaxRoutingLayer()
    found = tech.findRoutingLayer(level) if level > 0 else None
    check("routing layers", found is not None and found.getName() == top.getName(),
          f"top routing layer {found.getName() if found else 'unset'}")
    high = [term.getName() for term in block.getBTerms()
            if term.getSigType() not in ("POWER", "GROUND")
            for pin in term.getBPins() for box in pin.getBoxes()
            if box.getTechLayer().getRoutingLevel() > top.getRoutingLevel()]
    check("pin layers", not high, f"all at or below {top.getName()}" if not high
          else f"above {top.getName()}: {', '.join(high[:10])}")


def check_power_pins(targets, block):
    rule = targets["power_pins"]
    for net_name in rule["nets"]:
        net = block.findNet(net_name)
        layers = set()
        if net is not None:
            for term in net.getBTerms():
                for pin in term.getBPins():
                    layers.update(box.getTechLayer().getName() for box in pin.getBoxes())
        check(f"power pins {net_name}", layers == {rule["layer"]},
              f"on {', '.join(sorted(layers)) or 'no layer'}")


def check_scan(targets, block):
    rule = targets["scan"]
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if fnmatch.fnmatchcase(inst.getMaster().getName(), rule["cell"])}
    others = [inst.getName() for inst in block.getInsts()
              if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
              and not inst.getMaster().getName().startswith("ICG")
              and inst.getName() not in scan_flops]
    check("scan flops", not others and scan_flops,
          f"{len(scan_flops)} scan flops" if not others
          else f"not scan flops: {', '.join(others[:10])}")

    enable = block.findBTerm(rule["enable"])
    enabled = {iterm.getInst().getName() for iterm in reached_sinks(enable.getNet())
               if isinstance(iterm, odb.dbITerm) and iterm.getMTerm().getName() == "SE"}
    missing = scan_flops - enabled
    check("scan enable", not missing, f"{rule['enable']} reaches every SE" if not missing
          else f"{len(missing)} flops without {rule['enable']}")

    chained = set()
    lengths = {}
    chains = rule["chains"] if isinstance(rule["chains"], list) else list(range(rule["chains"]))
    through = rule.get("through_blocks", {"chains": []})
    for chain in sorted(chains + through["chains"]):
        scan_in = block.findBTerm(rule["scan_in"].format(chain))
        scan_out = rule["scan_out"].format(chain)
        length = 0
        last = None
        clocks = set()
        blocks = []
        heads = 0
        net = scan_in.getNet() if scan_in else None
        problem = None if scan_in else "no scan_in port"
        while problem is None:
            sinks = reached_sinks(net)
            scan_pins = [sink for sink in sinks if isinstance(sink, odb.dbITerm)
                         and sink.getMTerm().getName() == "SI"
                         and sink.getInst().getName() in scan_flops]
            block_pins = [sink for sink in sinks if isinstance(sink, odb.dbITerm)
                          and sink.getInst().getMaster().isBlock()
                          and re.fullmatch(r"scan_in\[\d+\]", sink.getMTerm().getName())]
            ports = [sink for sink in sinks if isinstance(sink, odb.dbBTerm)]
            if len(scan_pins) + len(block_pins) > 1:
                problem = (f"fans out to {len(scan_pins) + len(block_pins)} scan inputs "
                           f"after {length} flops")
            elif scan_pins:
                inst = scan_pins[0].getInst()
                if inst.getName() in chained:
                    problem = f"loops back to {inst.getName()}"
                    break
                chained.add(inst.getName())
                clocks.add(source_port(inst.findITerm("CLK").getNet()))
                length += 1
                if not blocks:
                    heads += 1
                last = inst
                net = inst.findITerm("QN").getNet()
            elif block_pins:
                # Continue from the block's scan output of the same index
                pin = block_pins[0]
                name = f"{pin.getInst().getName()}/{pin.getMTerm().getName()}"
                if name in blocks:
                    problem = f"loops back to {name}"
                    break
                blocks.append(name)
                last = None
                net = pin.getInst().findITerm(
                    pin.getMTerm().getName().replace("scan_in", "scan_out")).getNet()
            elif any(port.getName() == scan_out for port in ports):
                break
            else:
                problem = f"ends after {length} flops without reaching {scan_out}"
        if problem is None and chain in through["chains"]:
            if len(blocks) != through["blocks"] or heads != through["heads"] or length != heads:
                problem = (f"{heads} flops ahead of {len(blocks)} block chains and "
                           f"{length - heads} after, not {through['heads']} ahead of "
                           f"{through['blocks']}")
        elif problem is None and blocks:
            problem = f"runs through {len(blocks)} block chains"
        if problem is None and last is not None:
            for pattern in rule["never_last"]:
                if fnmatch.fnmatchcase(last.getName(), pattern):
                    problem = f"ends on {last.getName()}, a synchronizer's first stage"
            if source_port(last.findITerm("D").getNet()) in rule.get("never_last_from", []):
                problem = f"ends on {last.getName()}, a synchronizer's first stage"
        wanted_clock = rule.get("clocks", {}).get(str(chain))
        if problem is None and wanted_clock is not None and clocks != {wanted_clock}:
            problem = f"clocked from {', '.join(sorted(map(str, clocks)))}, not {wanted_clock} alone"
        lengths[chain] = length
        route = f", through {len(blocks)} block chains" if blocks else ""
        check(f"scan chain {chain}", problem is None,
              f"{length} flops{route} to {scan_out}" if problem is None else problem)

    unchained = scan_flops - chained
    check("scan coverage", not unchained,
          f"every scan flop is on a chain" if not unchained
          else f"{len(unchained)} scan flops on no chain")
    for group in rule.get("balanced", [chains]):
        counts = [lengths[chain] for chain in group]
        if counts and max(counts) > 0:
            spread = (max(counts) - min(counts)) / max(counts)
            check(f"scan balance {'/'.join(map(str, group))}", spread <= rule["length_spread"],
                  f"{min(counts)} to {max(counts)} flops")

    # Every scan output has a buffer that drives the port alone
    pattern = re.escape(rule["scan_out"]).replace(re.escape("{}"), r"\d+")
    outputs = [term for term in block.getBTerms() if re.fullmatch(pattern, term.getName())]
    unbuffered = []
    for term in outputs:
        net = term.getNet()
        iterms = list(net.getITerms()) if net else []
        if (len(iterms) != 1 or len(net.getBTerms()) != 1 or not iterms[0].isOutputSignal()
                or not iterms[0].getInst().getMaster().getName().startswith("BUF")):
            unbuffered.append(term.getName())
    check("scan output buffers", bool(outputs) and not unbuffered,
          f"{len(outputs)} ports, each driven by a buffer of its own" if not unbuffered
          else f"no buffer of their own: {', '.join(sorted(unbuffered))}")


def source_port(net, depth=0):
    """The input port that drives a net, through buffers and inverters."""
    if net is None or depth > 32:
        return None
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if not is_pass_through(inst):
                return None
            inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
            if len(inputs) == 1:
                return source_port(inputs[0].getNet(), depth + 1)
    return None


def check_channels(targets, block):
    rule = targets.get("channels")
    if rule is None:
        return
    boxes = sorted((inst.getBBox().xMin(), inst.getBBox().xMax(), inst.getBBox().yMin())
                   for inst in block.getInsts() if inst.getMaster().getName() == rule["master"])
    gaps = [microns(block, right[0] - left[1]) for left, right in zip(boxes, boxes[1:])]
    same_row = all(box[2] == boxes[0][2] for box in boxes)
    check("channels", same_row and gaps and max(gaps) <= rule["max_um"],
          f"{len(boxes)} {rule['master']} in one row, channels {min(gaps):.3f} to {max(gaps):.3f} um"
          if gaps else "no macros")


def check_keepout(targets, block):
    rule = targets.get("keepout")
    if rule is None:
        return
    halo = int(rule["halo_um"] * block.getDbUnitsPerMicron())
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    inside = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            if (box.xMax() > macro.xMin() - halo and box.xMin() < macro.xMax() + halo
                    and box.yMax() > macro.yMin() - halo and box.yMin() < macro.yMax() + halo):
                inside.append(inst.getName())
                break
    check("keep-outs", not inside, f"no cell within {rule['halo_um']} um of a macro" if not inside
          else f"{len(inside)} cells in a halo: {', '.join(inside[:5])}")


def check_macros(targets, block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    allowed = targets["macros"]["orientations"]
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in macros
             if inst.getOrient() not in allowed]
    check("macro orientation", not wrong,
          f"{len(macros)} macros, each {' or '.join(allowed)}" if not wrong
          else "; ".join(wrong))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_floorplan.py TARGETS SETTINGS ODB")
    with open(sys.argv[1]) as file:
        targets = json.load(file)
    with open(sys.argv[2]) as file:
        settings = json.load(file)
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[3]) is None:
        sys.exit(f"cannot read {sys.argv[3]}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    if block.getName() != targets["level"]:
        sys.exit(f"{sys.argv[3]} holds {block.getName()}, not {targets['level']}")
    print(f"Checking {sys.argv[3]} against {sys.argv[1]}")

    check_settings(targets, settings)
    check_outline(targets, block)
    check_pins(targets, block)
    check_layers(targets, block, tech)
    check_power_pins(targets, block)
    check_scan(targets, block)
    check_macros(targets, block)
    check_channels(targets, block)
    check_keepout(targets, block)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
