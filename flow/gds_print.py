# each cell's shapes by layer (count and a sum of shape hashes, which does not
# depend on their order) and its instances, for comparing two GDS files
# klayout -b -r flow/gds_print.py -rd input=GDS -rd output=TXT
import zlib

import pya

layout = pya.Layout()
layout.read(input)
with open(output, "w") as out:
    for cell in sorted(layout.each_cell(), key=lambda item: item.name):
        for index in layout.layer_indexes():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            info = layout.get_info(index)
            total = 0
            count = 0
            for shape in shapes.each():
                total = (total + zlib.crc32(str(shape).encode()) * 2654435761
                         + zlib.crc32(str(shape.bbox()).encode())) % (1 << 64)
                count += 1
            out.write(f"{cell.name} {info.layer}/{info.datatype} {count} {total}\n")
        instances = sorted(f"{inst.cell.name} {inst.trans} {inst.na} {inst.nb} {inst.a} {inst.b}"
                           for inst in cell.each_inst())
        out.write(f"{cell.name} instances {len(instances)} {zlib.crc32(' '.join(instances).encode())}\n")
