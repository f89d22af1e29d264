import pya

layout = pya.Layout()
try:
    layout.read(gds_file)
except Exception as error:
    print(f"readback fail {gds_file} can't be read: {error}")
    raise SystemExit(1)

tops = [cell.name for cell in layout.top_cells()]
if level not in tops:
    print(f"readback fail {gds_file} has {len(tops)} top cells, among them {' '.join(tops[:3])}, and no {level}")
    raise SystemExit(1)

cell = layout.cell(level)
box = cell.dbbox()
if box.empty():
    print(f"readback fail {level} in {gds_file} has no shape")
    raise SystemExit(1)

# the memories have no layout in the kit, so their cells are empty
empty = sorted(child.name for child in layout.each_cell() if child.is_empty())
print(f"readback cells {layout.cells()} {len(tops)}")
print(f"readback box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
print(f"readback empty {len(empty)} {' '.join(empty)}")
print("readback done")
