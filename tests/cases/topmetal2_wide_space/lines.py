# Test layouts for the TopMetal2 wide-line space deck:
# klayout -b -r lines.py -rd output=DIR
#
# Each layout has two parallel TopMetal2 lines 200 um long. wide_4um breaks the rule (10 um lines
# 4 um apart, as the core ring was drawn once) and must give one marker. wide_5um (10 um lines
# 5 um apart), narrow_2um (4 um lines 2 um apart) and short_4um (10 um lines 4 um apart over a
# 40 um run) keep it and must give none.

import os
import pya

cases = {
    "wide_4um": (10.0, 4.0, 200.0),
    "wide_5um": (10.0, 5.0, 200.0),
    "narrow_2um": (4.0, 2.0, 200.0),
    "short_4um": (10.0, 4.0, 40.0),
}

for name, (width, space, run) in cases.items():
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    metal = layout.layer(134, 0)
    top.shapes(metal).insert(pya.DBox(0.0, 0.0, 200.0, width))
    top.shapes(metal).insert(pya.DBox(0.0, width + space, run, 2 * width + space))
    layout.write(os.path.join(output, name + ".gds"))
