"""Small abstracts for the ECO top's abstract swap (flow/quinag_encap/eco_abstract.py).

write(folder) writes, into folder:
  base.lef       a block 'blk' with two pins and an M2 obstruction
  changed.lef    the same block with other obstructions (as the fill-byte ECO)
  moved_pin.lef  the changed block with pin B moved (which the swap must refuse)
  renamed.lef    the changed obstructions under another name
  make_base.py   an OpenROAD Python script that writes base.odb: two
                 instances of blk from base.lef, connected by net n1
"""

from pathlib import Path

HEAD = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

"""


def block(name, pin_b, obstructions):
    rects = "\n".join(f"     RECT  {x1} {y1} {x2} {y2} ;" for x1, y1, x2, y2 in obstructions)
    return HEAD + f"""MACRO {name}
  FOREIGN {name} 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 10.8 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.008 10.608 1.032 10.8 ;
    END
  END A
  PIN B
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  {pin_b} 0 {pin_b + 0.024:.3f} 0.192 ;
    END
  END B
  OBS
    LAYER M2 ;
{rects}
  END
END {name}

END LIBRARY
"""


BASE_OBS = [(0, 1.08, 5.4, 1.215)]
CHANGED_OBS = [(0, 1.08, 2.7, 1.215), (3.24, 1.08, 5.4, 1.215), (0, 2.16, 4.32, 2.295)]

MAKE_BASE = '''import sys
import odb
tech_lef, lef, out = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_lef(db, tech_lef)
odb.read_lef(db, lef)
chip = odb.dbChip.create(db, db.getTech())
block = odb.dbBlock.create(chip, "top")
block.setDieArea(odb.Rect(0, 0, 40000, 20000))
master = db.findMaster("blk")
net = odb.dbNet.create(block, "n1")
for index, x in enumerate((2000, 20000)):
    inst = odb.dbInst.create(block, master, f"u_blk{index}")
    inst.setLocation(x, 2000)
    inst.setPlacementStatus("FIRM")
inst0, inst1 = block.findInst("u_blk0"), block.findInst("u_blk1")
inst0.findITerm("B").connect(net)
inst1.findITerm("A").connect(net)
odb.write_db(db, out)
'''


def write(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "base.lef").write_text(block("blk", 5.4, BASE_OBS))
    (folder / "changed.lef").write_text(block("blk", 5.4, CHANGED_OBS))
    (folder / "moved_pin.lef").write_text(block("blk", 6.48, CHANGED_OBS))
    (folder / "renamed.lef").write_text(block("blk2", 5.4, CHANGED_OBS))
    (folder / "make_base.py").write_text(MAKE_BASE)
    return folder
