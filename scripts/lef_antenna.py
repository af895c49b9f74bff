# ==============================================================================
# lef_antenna.py : gate and diffusion areas on the abstract's pins
# ==============================================================================

import argparse
import os
import re
import sys

# The Tcl binding of odb returns no antenna areas, so this script runs under
# openroad -python, which alone provides the odb module.
try:
    import odb
except ImportError:
    print("FAIL antenna: no odb module, run the script with openroad -python")
    sys.exit(1)

SUPPLY_TYPES = ("POWER", "GROUND")


class WriteError(Exception):
    pass


def area_text(value):
    text = f"{value:.6f}".rstrip("0").rstrip(".")
    return text or "0"


# ------------------------------------------------------------------------------
# Areas of one cell pin
# ------------------------------------------------------------------------------
# A kit LEF may list a gate area once for each layer that reaches the gate,
# as the SRAMs' A_BIST_EN does (1.43 um2 on Metal2, 27.17 on Metal3). Those
# values grow with the layers and are not added, so the largest one is the
# pin's gate area. OpenROAD's antenna checker reads them the same way.
def pin_areas(mterm, cache):
    key = (mterm.getMaster().getName(), mterm.getName())
    if key not in cache:
        if mterm.hasOxide2AntennaModel():
            raise WriteError(f"{key[0]}/{key[1]} has an OXIDE2 antenna model, which this script does not read")
        gate = 0.0
        if mterm.hasDefaultAntennaModel():
            gate = max([area for area, _ in mterm.getDefaultAntennaModel().getGateArea()], default=0.0)
        diff = max([area for area, _ in mterm.getDiffArea()], default=0.0)
        cache[key] = (gate, diff)
    return cache[key]


# ------------------------------------------------------------------------------
# Areas on the net of every block pin
# ------------------------------------------------------------------------------
def net_areas(block):
    cache = {}
    areas = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY_TYPES:
            continue
        name = bterm.getName()
        net = bterm.getNet()
        if net is None:
            areas[name] = {"gate": 0.0, "diff": 0.0, "diodes": 0, "direction": bterm.getIoType()}
            continue

        # A net that reaches two pins is a feed-through or a fork at the
        # edge. Each pin would then carry gates beyond the other pin, which
        # only the chip's wiring decides, so the abstract cannot state them.
        pins = sorted(other.getName() for other in net.getBTerms())
        if len(pins) > 1:
            raise WriteError(f"net {net.getName()} joins the block pins {', '.join(pins)}, "
                             f"so no antenna area can be given for one pin alone")

        gate, diff, diodes = 0.0, 0.0, 0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in SUPPLY_TYPES:
                raise WriteError(f"signal net {net.getName()} reaches the supply pin "
                                 f"{iterm.getInst().getName()}/{mterm.getName()}")
            pin_gate, pin_diff = pin_areas(mterm, cache)
            gate += pin_gate
            diff += pin_diff
            if iterm.getInst().getMaster().getType() == "CORE_ANTENNACELL":
                diodes += 1
        areas[name] = {"gate": gate, "diff": diff, "diodes": diodes, "direction": bterm.getIoType()}
    return areas


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The statements follow the last PORT of each pin, in the order of the pin
# syntax of the LEF/DEF 5.8 Language Reference (Macro, Pin).
def annotate(text, macro_name, areas):
    lines = text.splitlines(keepends=True)
    out = []
    macro, pin, pin_lines = None, None, []
    written = set()
    for line in lines:
        words = line.split()
        if pin is None:
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == macro:
                macro = None
            elif macro == macro_name and words[:1] == ["PIN"] and len(words) == 2:
                pin, pin_lines = words[1], [line]
                continue
            elif words and words[0].upper().startswith("ANTENNA"):
                raise WriteError(f"the abstract already holds '{line.strip()}'")
            out.append(line)
            continue

        if words != ["END", pin]:
            if words and words[0].upper().startswith("ANTENNA"):
                raise WriteError(f"pin {pin} already holds '{line.strip()}'")
            pin_lines.append(line)
            continue

        uses = [found.group(1).upper() for found in map(re.compile(r"^\s*USE\s+(\S+)\s*;").match, pin_lines) if found]
        layers = {found.group(1) for found in map(re.compile(r"^\s*LAYER\s+(\S+)\s*;").match, pin_lines) if found}
        supply = uses[:1] in (["POWER"], ["GROUND"])
        out += pin_lines
        if not supply:
            if pin not in areas:
                raise WriteError(f"pin {pin} of the abstract is no signal pin of the database")
            if len(layers) != 1:
                raise WriteError(f"pin {pin} has shapes on {len(layers)} layers, expected one")
            layer = layers.pop()
            out.append(f"    ANTENNADIFFAREA {area_text(areas[pin]['diff'])} LAYER {layer} ;\n")
            out.append("    ANTENNAMODEL OXIDE1 ;\n")
            out.append(f"      ANTENNAGATEAREA {area_text(areas[pin]['gate'])} LAYER {layer} ;\n")
            written.add(pin)
        out.append(line)
        pin = None

    if pin is not None:
        raise WriteError(f"the abstract ends inside pin {pin}")
    missing = sorted(set(areas) - written)
    if missing:
        raise WriteError(f"{len(missing)} signal pins of the database are not in the abstract, "
                         f"first {', '.join(missing[:5])}")
    return "".join(out)


def summary(areas):
    inputs = {name: entry for name, entry in areas.items() if entry["direction"] == "INPUT"}
    outputs = {name: entry for name, entry in areas.items() if entry["direction"] == "OUTPUT"}
    lines = [f"{'Signal pins':<34} {len(areas)} ({len(inputs)} inputs, {len(outputs)} outputs)",
             f"{'Pins with a diode on their net':<34} {sum(1 for entry in areas.values() if entry['diodes'])}"]
    if inputs:
        name = max(inputs, key=lambda key: inputs[key]["gate"])
        lines.append(f"{'Largest gate area, input':<34} {area_text(inputs[name]['gate'])} um2 ({name})")
        lines.append(f"{'Inputs without gate area':<34} {sum(1 for entry in inputs.values() if entry['gate'] == 0)}")
    if outputs:
        high = max(outputs, key=lambda key: outputs[key]["diff"])
        low = min(outputs, key=lambda key: outputs[key]["diff"])
        lines.append(f"{'Largest diffusion area, output':<34} {area_text(outputs[high]['diff'])} um2 ({high})")
        lines.append(f"{'Smallest diffusion area, output':<34} {area_text(outputs[low]['diff'])} um2 ({low})")
        name = max(outputs, key=lambda key: outputs[key]["gate"])
        lines.append(f"{'Largest gate area, output':<34} {area_text(outputs[name]['gate'])} um2 ({name})")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Antenna areas on the pins of the abstract.")
    parser.add_argument("--database", required=True, help="final database of the block")
    parser.add_argument("--lef", required=True, help="abstract from write_abstract_lef")
    parser.add_argument("--out", required=True, help="abstract to write")
    options = parser.parse_args()

    try:
        if os.path.realpath(options.lef) == os.path.realpath(options.out):
            raise WriteError("the abstract may not be written over its own input")
        if os.path.exists(options.out):
            os.remove(options.out)
        for path in (options.database, options.lef):
            if not os.path.isfile(path):
                raise WriteError(f"missing {path}")

        database = odb.dbDatabase.create()
        odb.read_db(database, options.database)
        chip = database.getChip()
        block = chip.getBlock() if chip else None
        if block is None:
            raise WriteError(f"no block in {options.database}")
        areas = net_areas(block)
        if not areas:
            raise WriteError(f"{options.database} has no signal pin")

        with open(options.lef) as stream:
            text = stream.read()
        if not re.search(rf"^MACRO\s+{re.escape(block.getName())}\s*$", text, re.MULTILINE):
            raise WriteError(f"{options.lef} has no macro {block.getName()}")
        annotated = annotate(text, block.getName(), areas)

        with open(options.out + ".part", "w") as stream:
            stream.write(annotated)
        os.replace(options.out + ".part", options.out)
    except (WriteError, OSError) as error:
        print(f"FAIL antenna: {error}")
        return 1

    print("\n".join([f"Database {options.database}", f"Abstract {options.out}", ""] + summary(areas)))
    print(f"PASS antenna: {len(areas)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
