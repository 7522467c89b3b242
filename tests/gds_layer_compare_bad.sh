#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# gds_layer_compare_bad.sh: the layer compare on broken and changed layouts
# -----------------------------------------------------------------------------
set -uo pipefail

if [ $# -gt 2 ]; then
  echo "usage: tests/gds_layer_compare_bad.sh [FINAL.gds [TOP]]"
  exit 2
fi
given=${1:+$(realpath -m -- "$1")}
given_top=${2:-gadwall}
cd "$(dirname "$0")/.."
if [ -n "$given" ] && [ ! -f "$given" ]; then
  echo "gds_layer_compare_bad: input $given not found"
  exit 1
fi
python=${PYTHON_EXE:-python3}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

metals=Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2

# Small layouts
# Every case is the base layout with one change. The top holds a device cell
# (Activ, GatPoly, Cont), a strap (Metal1, Metal2), a via stack and a Metal2
# route with a pin text. The cell "orphan" is a second top cell.
if ! "$python" - "$scratch" > "$scratch/layouts.log" 2>&1 <<'EOF'
import sys
import klayout.db as kdb

ACTIV, GATPOLY, CONT = (1, 0), (5, 0), (6, 0)
METAL1, VIA1, METAL2, METAL2_TEXT = (8, 0), (19, 0), (10, 0), (10, 25)


def build(change):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gadwall")
    device = layout.create_cell("device")
    strap = layout.create_cell("strap")
    via = layout.create_cell("via12")
    orphan = layout.create_cell("orphan")

    def box(cell, layer, *corners):
        cell.shapes(layout.layer(*layer)).insert(kdb.DBox(*corners))

    # cells
    box(device, ACTIV, 0, 0, 2, 1)
    box(device, GATPOLY, 0.9, -0.2, 1.1, 1.2)
    box(device, CONT, 0.3, 0.3, 0.5, 0.5)
    box(strap, METAL1, 0, 0, 10, 0.3)
    box(strap, METAL2, 0, 1, 10, 1.3)
    box(via, METAL1, 0, 0, 0.4, 0.4)
    box(via, VIA1, 0.1, 0.1, 0.3, 0.3)
    box(via, METAL2, 0, 0, 0.4, 0.4)
    box(orphan, ACTIV, 0, 0, 1, 1)

    # top
    top.insert(kdb.DCellInstArray(device.cell_index(), kdb.DTrans(5.0, 5.0),
                                  kdb.DVector(4, 0), kdb.DVector(0, 3), 4, 2))
    top.insert(kdb.DCellInstArray(strap.cell_index(), kdb.DTrans(0.0, 20.0)))
    top.insert(kdb.DCellInstArray(via.cell_index(), kdb.DTrans(2.0, 20.0)))
    if change == "metal2_split":
        box(top, METAL2, 0, 30, 10, 30.4)
        box(top, METAL2, 10, 30, 20, 30.4)
    else:
        box(top, METAL2, 0, 30, 20, 30.4)
    text_at = (11.0, 30.2) if change == "text_moved" else (1.0, 30.2)
    top.shapes(layout.layer(*METAL2_TEXT)).insert(kdb.DText("read_data", kdb.DTrans(*text_at)))

    # changes
    if change == "activ_subcell":
        box(device, ACTIV, 0, 1.5, 2, 2)
    elif change == "gatpoly_top":
        box(top, GATPOLY, 30, 5, 30.2, 7)
    elif change == "metal2_only":
        box(top, METAL2, 0, 40, 20, 40.4)
        strap.shapes(layout.layer(*METAL2)).clear()
        box(strap, METAL2, 0, 1.5, 10, 1.8)
    elif change == "via_added":
        top.insert(kdb.DCellInstArray(via.cell_index(), kdb.DTrans(6.0, 20.0)))
    elif change == "activ_orphan":
        box(orphan, ACTIV, 2, 0, 3, 1)
    elif change == "empty_top":
        layout.clear()
        layout.create_cell("gadwall")
    return layout


folder = sys.argv[1]
for change in ("base", "same", "activ_subcell", "gatpoly_top", "metal2_only", "metal2_split", "text_moved",
               "via_added", "activ_orphan", "empty_top"):
    build(change).write(f"{folder}/{change}.gds")
EOF
then
  echo "gds_layer_compare_bad: small layouts could not be written"
  cat "$scratch/layouts.log"
  exit 1
fi

# Unreadable layouts
head -c 1000 "$scratch/base.gds" > "$scratch/truncated.gds"
echo "no layout" > "$scratch/garbage.gds"

# Expectations
failures=0

run_check() {
  local name=$1
  shift
  "$python" scripts/gds_layer_compare.py "$@" > "$scratch/$name.log" 2>&1
}

# expect_failure NAME PATTERN ARGS...
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if run_check "$name" "$@"; then
    echo "gds_layer_compare_bad: $name passed, expected a failure"
    failures=$((failures + 1))
  elif ! grep -q -- "$pattern" "$scratch/$name.log"; then
    echo "gds_layer_compare_bad: $name failed without naming '$pattern'"
    cat "$scratch/$name.log"
    failures=$((failures + 1))
  else
    echo "gds_layer_compare_bad: $name fails as expected"
  fi
}

# expect_pass NAME PATTERN ARGS...
expect_pass() {
  local name=$1 pattern=$2
  shift 2
  if ! run_check "$name" "$@"; then
    echo "gds_layer_compare_bad: $name failed, expected a pass"
    cat "$scratch/$name.log"
    failures=$((failures + 1))
  elif ! grep -q -- "$pattern" "$scratch/$name.log"; then
    echo "gds_layer_compare_bad: $name passed without naming '$pattern'"
    cat "$scratch/$name.log"
    failures=$((failures + 1))
  else
    echo "gds_layer_compare_bad: $name passes as expected"
  fi
}

compare() {
  echo --before "$scratch/base.gds" --after "$scratch/$1.gds" --top gadwall
}

# shellcheck disable=SC2046
{
  expect_pass    same          "PASS 0 of 7 layers changed$"              $(compare same) --expect ""
  expect_pass    metal2_only   "PASS 1 of 7 layers changed: Metal2.drawing$" $(compare metal2_only) --expect Metal2
  expect_pass    metal2_split  "PASS 0 of 7 layers changed$"              $(compare metal2_split) --expect ""
  expect_pass    activ_orphan  "PASS 0 of 7 layers changed$"              $(compare activ_orphan) --expect ""
  expect_pass    via_expected  "PASS 3 of 7 layers changed: Metal1.drawing, Metal2.drawing, Via1.drawing$" \
                 $(compare via_added) --expect Metal1,Via1,Metal2
  expect_pass    no_expect     "DONE 1 of 7 layers changed: Activ.drawing$" $(compare activ_subcell)

  expect_failure activ_subcell "outside --expect: Activ.drawing$"         $(compare activ_subcell) --expect "$metals"
  expect_failure gatpoly_top   "outside --expect: GatPoly.drawing$"       $(compare gatpoly_top) --expect "$metals"
  expect_failure via_added     "outside --expect: Metal1.drawing, Via1.drawing$" \
                 $(compare via_added) --expect Metal2
  expect_failure text_moved    "outside --expect: Metal2.text$"           $(compare text_moved) --expect Metal2.drawing
  expect_failure missing_top   "FAIL cell gadwall_channel not found in"   $(compare same) --top gadwall_channel
  expect_failure missing_file  "FAIL layout .*/missing.gds not found"     $(compare missing)
  expect_failure truncated     "FAIL layout .*/truncated.gds could not be read" $(compare truncated)
  expect_failure garbage       "FAIL layout .*/garbage.gds could not be read"   $(compare garbage)
  expect_failure empty_top     "FAIL no layer holds shapes below gadwall" \
                 --before "$scratch/empty_top.gds" --after "$scratch/empty_top.gds" --top gadwall
  expect_failure unknown_layer "FAIL --expect names Metal9"               $(compare same) --expect Metal2,Metal9
}

# Given layout
# A copy of the given GDS with one box added, placed just past the extent of
# the cell it goes into, because a box inside existing metal of the same
# layer leaves the merged geometry unchanged.
if [ -n "$given" ]; then
  if ! "$python" - "$given" "$given_top" "$scratch" > "$scratch/given.log" 2>&1 <<'EOF'
import sys
import klayout.db as kdb

source, top_name, folder = sys.argv[1:4]
for name, layer, where in (("given_activ", (1, 0), "top"), ("given_metal2", (10, 0), "child")):
    layout = kdb.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    cell = top
    if where == "child":
        children = [layout.cell(index) for index in top.each_child_cell() if layout.cell(index).child_cells()]
        cell = max(children or [top], key=lambda child: child.bbox().area())
    box = cell.bbox()
    size = round(1.0 / layout.dbu)
    added = kdb.Box(box.right + size, box.bottom, box.right + 2 * size, box.bottom + size)
    cell.shapes(layout.layer(*layer)).insert(added)
    layout.write(f"{folder}/{name}.gds")
    print(f"{name}: box on {layer[0]}/{layer[1]} in {cell.name}")
EOF
  then
    echo "gds_layer_compare_bad: copies of $given could not be written"
    cat "$scratch/given.log"
    failures=$((failures + 1))
  else
    sed 's/^/gds_layer_compare_bad: /' "$scratch/given.log"
    expect_pass    given_same   "PASS 0 of [0-9]* layers changed$" \
                   --before "$given" --after "$given" --top "$given_top" --expect ""
    expect_failure given_activ  "outside --expect: Activ.drawing$" \
                   --before "$given" --after "$scratch/given_activ.gds" --top "$given_top" --expect "$metals"
    expect_pass    given_metal2 "PASS 1 of [0-9]* layers changed: Metal2.drawing$" \
                   --before "$given" --after "$scratch/given_metal2.gds" --top "$given_top" --expect Metal2
    grep -h "read in" "$scratch"/given_*.log | sed 's/^gds_layer_compare/gds_layer_compare_bad: run time/'
  fi
fi

if [ "$failures" -ne 0 ]; then
  echo "gds_layer_compare_bad: $failures cases wrong"
  exit 1
fi
echo "gds_layer_compare_bad: all cases as expected"
