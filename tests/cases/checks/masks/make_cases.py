import argparse
import os

import klayout.db as db

# CASES FOR THE MASK-LAYER COMPARISON
# Run with the Python that has the klayout module. Without --from, a small
# top cell is built as base.gds. Each case is a copy of the base with one
# edit: metal.gds changes only metal and vias and must pass, the others must
# fail. No GDS is kept in the repository, so the files go to OUT.
NAME = 1
GATE, ACTIVE, M1, V1, M2, M2_LABEL, DIE = (7, 0), (11, 0), (19, 0), (21, 0), (20, 0), (20, 2), (235, 0)


def small_top():
    layout = db.Layout()
    layout.dbu = 0.00025
    layer = {key: layout.layer(*key) for key in (GATE, ACTIVE, M1, V1, M2, M2_LABEL, DIE)}

    gate = layout.create_cell('INVx1_CASE')
    gate.shapes(layer[ACTIVE]).insert(db.Box(0, 0, 864, 1080))
    gate.shapes(layer[GATE]).insert(db.Box(400, 0, 464, 1080))
    gate.shapes(layer[M1]).insert(db.Box(100, 300, 172, 800))

    via = layout.create_cell('VIA12_CASE')
    via.shapes(layer[M1]).insert(db.Box(-36, -36, 36, 36))
    via.shapes(layer[V1]).insert(db.Box(-36, -36, 36, 36))
    via.shapes(layer[M2]).insert(db.Box(-36, -36, 36, 36))

    top = layout.create_cell('case_top')
    top.shapes(layer[DIE]).insert(db.Box(0, 0, 20000, 20000))
    for index, x in enumerate((2160, 6480, 10800)):
        instance = top.insert(db.CellInstArray(gate.cell_index(), db.Trans(x, 4320)))
        instance.set_property(NAME, f'u_inv_{index}')
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(x + 136, 4870)))
        top.shapes(layer[M2]).insert(db.Path([db.Point(x + 136, 4870), db.Point(x + 136, 9000)], 72))
    top.shapes(layer[M2_LABEL]).insert(db.Text('out', db.Trans(2296, 9000)))
    return layout


def edit_metal(layout, top):
    m2 = layout.layer(*M2)
    box = top.bbox()
    centre = box.center()
    top.shapes(m2).insert(db.Box(centre.x, centre.y, centre.x + 2000, centre.y + 72))
    vias = [instance for instance in top.each_inst() if instance.property(NAME) is None
            and layout.cell(instance.cell_index).name.upper().startswith('VIA')]
    if not vias:
        raise SystemExit('no via instance to remove')
    vias[0].delete()
    return 'an M2 box added and a via removed'


def edit_moved(layout, top):
    for instance in top.each_inst():
        if instance.property(NAME) is not None:
            instance.dcplx_trans = db.DCplxTrans(0.054, 0) * instance.dcplx_trans
            return f'instance {instance.property(NAME)} moved one site (0.054 um) east'
    raise SystemExit('no named instance to move')


def edit_base_shape(layout, top):
    box = top.bbox()
    centre = box.center()
    top.shapes(layout.layer(*ACTIVE)).insert(db.Box(centre.x, centre.y, centre.x + 864, centre.y + 1080))
    return 'an Active box added to the top cell'


def edit_cell(layout, top):
    for instance in top.each_inst():
        if instance.property(NAME) is not None:
            cell = layout.cell(instance.cell_index)
            gate = layout.layer(*GATE)
            cell.shapes(gate).insert(db.Box(0, 0, 64, 64))
            return f'a Gate box added to cell {cell.name}'
    raise SystemExit('no named instance')


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.format = 'GDS2'
    options.gds2_write_timestamps = False
    layout.write(path, options)


def main():
    parser = argparse.ArgumentParser(description='Writes the cases of the mask-layer comparison.')
    parser.add_argument('out')
    parser.add_argument('--from', dest='source', help='edit copies of this GDS instead of the small top')
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    base = os.path.join(arguments.out, 'base.gds')
    if arguments.source:
        base = arguments.source
    else:
        write(small_top(), base)

    for name, edit in (('metal', edit_metal), ('moved', edit_moved), ('base_shape', edit_base_shape),
                       ('cell_changed', edit_cell)):
        layout = db.Layout()
        layout.read(base)
        top = layout.top_cell()
        what = edit(layout, top)
        write(layout, os.path.join(arguments.out, f'{name}.gds'))
        print(f'{name}.gds: {what}')


if __name__ == '__main__':
    main()
