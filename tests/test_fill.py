"""Activ fill (flow/scripts/fill.py) stands clear of cells and is the same
after a change of wiring alone."""

import pathlib
import subprocess
import sys

import pytest

db = pytest.importorskip("klayout.db")

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "flow" / "scripts" / "fill.py"
ACTIV, ACTIV_FILL = (1, 0), (1, 22)


def layout_gds(path, vias):
    """A 60 x 60 um die with one cell (Activ, GatPoly, Metal1) at its middle
    and routing vias (Metal1, Via1, Metal2 only) at the given points, in um."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tdec_top")
    cell = layout.create_cell("sg13g2_inv_1")

    def layer(number, datatype):
        return layout.layer(number, datatype)

    cell.shapes(layer(*ACTIV)).insert(db.DBox(0.2, 0.2, 1.6, 3.4))
    cell.shapes(layer(5, 0)).insert(db.DBox(0.8, 0.0, 1.0, 3.6))
    cell.shapes(layer(8, 0)).insert(db.DBox(0.0, 3.5, 1.9, 3.8))
    cell.shapes(layer(189, 4)).insert(db.DBox(0.0, 0.0, 1.92, 3.78))
    if vias:
        via = layout.create_cell("VIA_Via1_YX")
        for number in (8, 19, 10):
            via.shapes(layer(number, 0)).insert(db.DBox(-0.2, -0.2, 0.2, 0.2))
    top.shapes(layer(189, 4)).insert(db.DBox(0, 0, 60, 60))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(30.0, 30.0)))
    for x, y in vias:
        top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(x, y)))
    layout.write(str(path))


def activ_fill(tmp_path, name, vias):
    """The Activ fill that fill.py draws on the layout, and the cell's Activ."""
    source, filled = tmp_path / f"{name}.gds", tmp_path / f"{name}_filled.gds"
    layout_gds(source, vias)
    subprocess.run([sys.executable, str(SCRIPT), str(source), str(filled)], check=True, capture_output=True)
    layout = db.Layout()
    layout.read(str(filled))
    top = layout.top_cell()

    def region(number, datatype):
        # a copy of the shapes: a region on the iterator lives only with the layout
        shapes = db.Region()
        shapes.insert(db.RecursiveShapeIterator(layout, top, layout.find_layer(number, datatype)))
        return shapes

    return region(*ACTIV_FILL), region(*ACTIV)


def test_activ_fill_unchanged_by_wiring(tmp_path):
    before, _ = activ_fill(tmp_path, "before", [(10.0, 10.0)])
    # the change: a via moved, two added, one of them over the cell
    after, _ = activ_fill(tmp_path, "after", [(12.3, 45.1), (20.0, 20.0), (30.5, 31.0)])
    assert before.count() > 0
    assert (before ^ after).is_empty()


def test_activ_fill_clear_of_cells(tmp_path):
    fill, activ = activ_fill(tmp_path, "cell", [])
    # the cell's outline grown by 1.1 um holds no fill (AFil.c and d)
    outline = db.Region(db.Box(30000, 30000, 31920, 33780))
    assert fill.interacting(outline.sized(1099)).is_empty()
    assert not fill.interacting(outline.sized(5000)).is_empty()
    assert fill.separation_check(activ, 1100).polygons().is_empty()
