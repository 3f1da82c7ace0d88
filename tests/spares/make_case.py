#!/usr/bin/env python3
"""Writes a copy of a level's final database in which one spare gate drives another, the
fix that a metal-only ECO would make, and one spare flop is a size larger, as repair could
leave it, so that the spare check must fail on it.

    openroad -python -exit tests/spares/make_case.py FINAL.odb CASE.odb
"""

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
driver = block.findInst("spare_00_nor2_0")
load = block.findInst("spare_00_nand2_0")
if driver is None or load is None:
    raise SystemExit("FAIL case: spare_00_nor2_0 or spare_00_nand2_0 is missing")

# a new net from the NOR's output to one NAND input, which leaves its tie
for inst in (driver, load):
    inst.setDoNotTouch(False)
load.findITerm("A").getNet().setDoNotTouch(False)
net = odb.dbNet_create(block, "spare_case_net")
driver.findITerm("Y").connect(net)
load.findITerm("A").disconnect()
load.findITerm("A").connect(net)

flop = block.findInst("spare_00_sdfrbpq_0")
if flop is None or not flop.swapMaster(db.findMaster("sg13g2_sdfrbpq_2")):
    raise SystemExit("FAIL case: spare_00_sdfrbpq_0 cannot become sg13g2_sdfrbpq_2")
odb.write_db(db, sys.argv[2])
print(f"case: {load.getName()}/A now on {driver.getName()}/Y and {flop.getName()} a sg13g2_sdfrbpq_2,"
      f" written to {sys.argv[2]}")
