import os
import sys
from pathlib import Path

import odb

# A quinag_encap as its pins stage leaves it, with faults in the sites, pins
# and macros. The monitor keep-out is whole, and the top's own cells are not
# placed yet.
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
out = sys.argv[1]

database = odb.dbDatabase.create()
odb.read_lef(database, str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef"))
for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "fakeram7_256x256.lef", "fakeram7_64x256.lef", "fakeram7_256x32.lef"):
    odb.read_lef(database, str(PLATFORM / "lef" / name))
technology = database.getTech()
chip = odb.dbChip_create(database, technology)
block = odb.dbBlock_create(chip, "quinag_encap")
dbu = block.getDbUnitsPerMicron()
width, height = 583.8, 265.1
block.setDieArea(odb.Rect(0, 0, round(width * dbu), round(height * dbu)))
block.setCoreArea(odb.Rect(round(4 * dbu), round(4 * dbu), round((width - 4) * dbu), round((height - 4) * dbu)))
block.setMaxRoutingLayer(technology.findLayer("M7").getRoutingLevel())

library = odb.dbLib_create(database, "partition", technology, "/")
partition = odb.dbMaster_create(library, "encap_pipe")
partition.setWidth(round(110.7 * dbu))
partition.setHeight(round(177.1 * dbu))
partition.setType("BLOCK")
partition.setFrozen()


def master(name):
    for candidate in database.getLibs():
        found = candidate.findMaster(name)
        if found:
            return found
    raise KeyError(name)


def place(name, cell, x, y, orient="R0"):
    inst = odb.dbInst_create(block, master(cell), name)
    inst.setOrient(orient)
    inst.setLocation(round(x * dbu), round(y * dbu))
    inst.setPlacementStatus("PLACED")
    return inst


def port(name, direction, side, offset, layer):
    net = odb.dbNet_create(block, name)
    bterm = odb.dbBTerm_create(net, name)
    bterm.setIoType(direction)
    pin = odb.dbBPin_create(bterm)
    at = round(offset * dbu)
    top = round(height * dbu)
    boxes = {"north": (at - 12, top - 96, at + 12, top), "south": (at - 12, 0, at + 12, 96), "west": (0, at - 12, 96, at + 12)}
    odb.dbBox_create(pin, technology.findLayer(layer), *boxes[side])
    pin.setPlacementStatus("PLACED")


# u_pipe2 leaves a 13 um channel, u_pipe3 stands 6 um higher than the row
sites = [place(f"u_pipe{pipe}", "encap_pipe", x, 40.0 if pipe == 3 else 34.0)
         for pipe, x in enumerate((101.0, 223.7, 347.4, 469.1))]

# the slab table is left unplaced, like the top's own buffer
for index, (name, cell) in enumerate((("u_record_shadow.u_macro", "fakeram7_256x256"),
                                      ("u_profile_shadow0.u_macro", "fakeram7_64x256"),
                                      ("u_profile_shadow1.u_macro", "fakeram7_64x256"))):
    place(name, cell, 5, 10 + 60 * index)
odb.dbInst_create(block, master("fakeram7_256x32"), "u_slab_table.u_macro")
odb.dbInst_create(block, master("BUFx2_ASAP7_75t_L"), "u_feed_buffer")

centre = 0.6 * width
keep_out = [round(value * dbu) for value in (centre - 14, height - 28, centre + 14, height)]
odb.dbBlockage_create(block, *keep_out)
for number in range(1, 8):
    odb.dbObstruction_create(block, technology.findLayer(f"M{number}"), *keep_out)

# ptr2_valid in the keep-out, axi_clk on M5, hdr0 packed on adjacent tracks,
# and a single header pin for each other pipe
port("core_clk", "INPUT", "west", 250, "M4")
port("axi_clk", "INPUT", "west", 248, "M5")
for pipe in range(4):
    port(f"ptr{pipe}_valid", "INPUT", "north", centre if pipe == 2 else 160 + 122.7 * pipe, "M5")
    if pipe:
        port(f"hdr{pipe}_valid", "OUTPUT", "south", 160 + 122.7 * pipe, "M5")
for bit in range(593):
    port(f"hdr0_data[{bit}]", "OUTPUT", "south", 110.0 + 0.048 * bit, "M5")

odb.write_db(database, out)
