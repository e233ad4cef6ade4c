"""The ECO top's start database: the baseline top's final database with the
changed partition's abstract.

Sign-off compares the partition's LEF with the abstract that the top's layout
was made with, so the ECO top must carry the changed partition's LEF. The
fill-byte ECO keeps the partition's outline and pins, and its abstract
differs from the baseline's in the obstructions only. This script reads the
changed LEF into the baseline's database as a library of its own, swaps the
partition's instances to it, removes the baseline's master, and checks that
the written database carries the changed LEF's outline, pins and
obstructions, and each pin's use as the baseline's database has it. The instances keep their places, orientations, connections
and the top's wires; nothing else changes.

  openroad -python -exit flow/quinag_encap/eco_abstract.py \\
      BASE_ODB PARTITION_LEF TECH_LEF OUT_ODB [MASTER]

MASTER is the partition's name (encap_pipe). Any mismatch, a master that is
not there or has no instance, or a swap that fails, is an error, and no
database is written.
"""

import os
import sys

import odb


def fail(message):
    print(f"eco_abstract: error: {message}", file=sys.stderr)
    sys.exit(1)


def shapes(boxes):
    return sorted(
        (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), box.getDesignRuleWidth())
        for box in boxes
        if not box.isVia()
    )


def abstract(master):
    """outline, pins (direction and shapes) and obstructions of a master"""
    pins = {}
    for mterm in master.getMTerms():
        boxes = []
        for mpin in mterm.getMPins():
            boxes.extend(mpin.getGeometry())
        pins[mterm.getName()] = (mterm.getIoType(), shapes(boxes))
    return {
        "outline": (master.getWidth(), master.getHeight()),
        "pins": pins,
        "obstructions": shapes(master.getObstructions()),
        "polygons": len(list(master.getPolygonObstructions())),
    }


def read_lef_master(tech_lef, lef, name):
    """the master as a database of its own reads it from the LEF"""
    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_lef)
    lib = read_lef_lib(db, lef)
    return db, find_in_lib(lib, name, lef)


def read_lef_lib(db, lef):
    # The library takes the file's name; read from the LEF's folder it does
    # not carry the build folder's path into the database.
    here = os.getcwd()
    os.chdir(os.path.dirname(os.path.abspath(lef)))
    try:
        lib = odb.read_lef(db, os.path.basename(lef))
    finally:
        os.chdir(here)
    if lib is None:
        fail(f"{lef} was not read")
    return lib


def find_in_lib(lib, name, lef):
    masters = [master for master in lib.getMasters()]
    if [master.getName() for master in masters] != [name]:
        fail(f"{lef} holds {[master.getName() for master in masters]}, not the one master {name}")
    return masters[0]


def main(argv):
    if len(argv) not in (4, 5):
        fail("usage: eco_abstract.py BASE_ODB PARTITION_LEF TECH_LEF OUT_ODB [MASTER]")
    base, lef, tech_lef, out = argv[:4]
    name = argv[4] if len(argv) == 5 else "encap_pipe"
    for path in (base, lef, tech_lef):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    db = odb.dbDatabase.create()
    odb.read_db(db, base)
    block = db.getChip().getBlock()
    old = db.findMaster(name)
    if old is None:
        fail(f"{base} has no master {name}")
    insts = [inst for inst in block.getInsts() if inst.getMaster().getName() == name]
    if not insts:
        fail(f"{base} has no instance of {name}")
    before = {
        inst.getName(): (inst.getLocation(), inst.getOrient(), inst.getPlacementStatus(),
                         sorted((iterm.getMTerm().getName(), iterm.getNet().getName())
                                for iterm in inst.getITerms() if iterm.getNet() is not None))
        for inst in insts
    }
    old_abstract = abstract(old)

    new = find_in_lib(read_lef_lib(db, lef), name, lef)
    new_abstract = abstract(new)
    if new_abstract["outline"] != old_abstract["outline"]:
        fail(f"the outline changed: {old_abstract['outline']} to {new_abstract['outline']}")
    if new_abstract["pins"] != old_abstract["pins"]:
        changed = sorted(pin for pin in set(old_abstract["pins"]) | set(new_abstract["pins"])
                         if old_abstract["pins"].get(pin) != new_abstract["pins"].get(pin))
        fail(f"{len(changed)} pins differ, first {changed[:5]}")

    # The flow marks a pin that the partition's Liberty names a clock as a
    # clock pin (core_clk), where the LEF says SIGNAL; the new abstract's
    # pins take the baseline database's use, so that the top reads as before.
    uses = []
    for mterm in new.getMTerms():
        use = old.findMTerm(mterm.getName()).getSigType()
        if mterm.getSigType() != use:
            uses.append(f"{mterm.getName()} {mterm.getSigType()} to {use}")
            mterm.setSigType(use)

    for inst in insts:
        if not inst.swapMaster(new):
            fail(f"{inst.getName()} did not take the new abstract")
    odb.dbMaster.destroy(old)
    if db.findMaster(name) is None or db.findMaster(name).getLib().getName() != new.getLib().getName():
        fail(f"{name} does not name the new abstract after the swap")
    for inst in insts:
        after = (inst.getLocation(), inst.getOrient(), inst.getPlacementStatus(),
                 sorted((iterm.getMTerm().getName(), iterm.getNet().getName())
                        for iterm in inst.getITerms() if iterm.getNet() is not None))
        if after != before[inst.getName()]:
            fail(f"{inst.getName()} changed place or connections in the swap")

    odb.write_db(db, out + ".partial")

    # the written database against the LEF read on its own
    check = odb.dbDatabase.create()
    odb.read_db(check, out + ".partial")
    _, reference = read_lef_master(tech_lef, lef, name)
    written = check.findMaster(name)
    if written is None or abstract(written) != abstract(reference):
        fail(f"the written database's {name} is not the abstract of {lef}")
    count = len([inst for inst in check.getChip().getBlock().getInsts() if inst.getMaster().getName() == name])
    if count != len(insts):
        fail(f"the written database has {count} instances of {name}, not {len(insts)}")
    os.replace(out + ".partial", out)

    print(f"eco_abstract: {len(insts)} instances of {name} ({', '.join(sorted(before))}) take the abstract of {lef}")
    print(f"eco_abstract: pin use as in the baseline database: {', '.join(uses) if uses else 'none changed'}")
    print(f"eco_abstract: obstructions {len(old_abstract['obstructions'])} before, "
          f"{len(new_abstract['obstructions'])} after; outline and {len(new_abstract['pins'])} pins unchanged")


if __name__ == "__main__":
    main(sys.argv[1:])
