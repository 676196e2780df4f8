#!/usr/bin/env python3
import os
import subprocess
import sys

import pya

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "gds_finish.py")
LABELS = (134, 25)
EDGESEAL = (39, 0)

# Each case spoils the finished GDS in one way and names the failures that the check must print.
CASES = {
    "label_missing": ["has no label"],
    "label_moved": ["has no label", "is on no pad port of that name"],
    "bondpad_missing": ["is not on a bond pad's TopMetal2"],
    "seal_moved": ["the seal ring comes within"],
    "fill_misplaced": ["fill lies over cells", "metal fill lies in a macro or pad"],
}


def instance_of(top, test):
    return next(instance for instance in top.each_inst() if test(instance.cell))


def spoil(layout, top, case):
    texts = top.shapes(layout.find_layer(*LABELS))
    supplies = ("VDD", "VSS", "IOVDD", "IOVSS")
    label = next(shape for shape in texts.each() if shape.is_text() and shape.text_string not in supplies)
    if case == "label_missing":
        texts.erase(label)
    elif case == "label_moved":
        center = top.bbox().center()
        offset = center - label.text_pos
        inward = pya.Vector(150000 if offset.x > 0 else -150000, 0) if abs(offset.x) > abs(offset.y) else \
            pya.Vector(0, 150000 if offset.y > 0 else -150000)
        label.text_pos = label.text_pos + inward
    elif case == "bondpad_missing":
        probe = pya.Box(label.text_pos, label.text_pos).enlarged(1, 1)
        pads = [instance for instance in top.each_overlapping_inst(probe) if instance.cell.name.startswith("bondpad_")]
        pads[0].delete()
    elif case == "seal_moved":
        ring = instance_of(top, lambda cell: not cell.begin_shapes_rec(layout.find_layer(*EDGESEAL)).at_end()
                           and cell.name != top.name)
        ring.transform(pya.Trans(40000, 0))
    elif case == "fill_misplaced":
        front = next(cell for cell in layout.each_cell() if "_fill_front" in cell.name)
        metal = next(cell for cell in layout.each_cell() if cell.name.endswith("_fill_TopMetal1"))
        gate = instance_of(top, lambda cell: cell.name.startswith("sg13g2_nand2"))
        memory = instance_of(top, lambda cell: cell.name.startswith("RM_IHPSG13"))
        top.insert(pya.CellInstArray(front.cell_index(), pya.Trans(gate.bbox().p1 - pya.Point(0, 0))))
        top.insert(pya.CellInstArray(metal.cell_index(), pya.Trans(memory.bbox().center() - pya.Point(0, 0))))


def main():
    source, def_path, folder = sys.argv[1:4]
    os.makedirs(folder, exist_ok=True)
    failures = 0
    for case, expected in CASES.items():
        layout = pya.Layout()
        layout.read(source)
        spoil(layout, layout.top_cell(), case)
        target = os.path.join(folder, case + ".gds")
        layout.write(target)
        run = subprocess.run([sys.executable, CHECK, f"check_gds={target}", f"in_def={def_path}"],
                             capture_output=True, text=True)
        lines = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
        missing = [text for text in expected if not any(text in line for line in lines)]
        if run.returncode == 0 or missing:
            failures += 1
            print(f"FAIL case {case}: the check exited {run.returncode} and did not print {missing}")
        else:
            print(f"ok   case {case} rejected")
            for line in lines:
                print(f"     | {line}")
    print(f"GDS CASES {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


main()
