#!/usr/bin/env python3
import argparse
import sys

import layout_views

TOLERANCE_UM = 0.001


def shape_text(shape):
    layer, (x1, y1, x2, y2) = shape
    return f"{layer} {x1:.4f} {y1:.4f} {x2:.4f} {y2:.4f}"


def same_shapes(lef_shapes, def_shapes):
    if len(lef_shapes) != len(def_shapes):
        return False
    for (lef_layer, lef_box), (def_layer, def_box) in zip(sorted(lef_shapes), sorted(def_shapes)):
        if lef_layer != def_layer or any(abs(a - b) > TOLERANCE_UM for a, b in zip(lef_box, def_box)):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="a LEF abstract against the routed DEF that it models")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layers", required=True, help="routing layers that obstructions must cover, comma separated")
    parser.add_argument("--supply-layers", default="",
                        help="layers that obstructions and supply pins together must cover, comma separated")
    arguments = parser.parse_args()

    try:
        macros = layout_views.read_lef(arguments.lef)
        layout = layout_views.Def(arguments.layout)
    except (layout_views.LayoutError, OSError, ValueError, IndexError) as error:
        print(f"lef_against_def: FAIL cannot read the views: {error}")
        return 1
    if arguments.macro not in macros:
        print(f"lef_against_def: FAIL {arguments.lef} has no macro {arguments.macro}")
        return 1
    macro = macros[arguments.macro]
    failures = []
    passed = 0

    def result(ok, text):
        nonlocal passed
        if ok:
            passed += 1
            print(f"pass: {text}")
        else:
            failures.append(text)
            print(f"FAIL: {text}")

    print(f"lef_against_def: {arguments.lef} against {arguments.layout} (layout {layout.id})")

    # outline
    left, bottom, right, top = layout.die
    result(macro.size is not None and abs(macro.size[0] - (right - left)) <= TOLERANCE_UM and
           abs(macro.size[1] - (top - bottom)) <= TOLERANCE_UM and macro.origin == (0.0, 0.0) and
           (left, bottom) == (0.0, 0.0),
           f"SIZE {macro.size} and ORIGIN {macro.origin} against DIEAREA {layout.die}")

    # pins both ways
    wrong = []
    for name, pin in sorted(macro.pins.items()):
        other = layout.pins.get(name)
        if other is None:
            wrong.append(f"{name} is not in the DEF")
        elif not same_shapes(pin.shapes, other.shapes):
            lef_text = "; ".join(shape_text(shape) for shape in sorted(pin.shapes)[:2])
            def_text = "; ".join(shape_text(shape) for shape in sorted(other.shapes)[:2])
            wrong.append(f"{name}: LEF {len(pin.shapes)} shapes ({lef_text}), DEF {len(other.shapes)} shapes "
                         f"({def_text})")
    extra = sorted(set(layout.pins) - set(macro.pins))
    wrong.extend(f"{name} is in the DEF but not in the LEF" for name in extra)
    result(not wrong, f"{len(macro.pins)} LEF pins and {len(layout.pins)} DEF pins match in layer and shape within "
                      f"{TOLERANCE_UM * 1000:g} nm" + (f": {len(wrong)} differ" if wrong else ""))
    for text in wrong[:20]:
        print(f"  {text}")

    # obstructions
    die_area = (right - left) * (top - bottom)
    supply = [shape for pin in macro.pins.values() if pin.use in ("POWER", "GROUND") for shape in pin.shapes]
    layers = [layer for layer in arguments.layers.split(",") if layer]
    supply_layers = [layer for layer in arguments.supply_layers.split(",") if layer]
    for layer in layers + supply_layers:
        rectangles = [box for obstruction_layer, box in macro.obstructions if obstruction_layer == layer]
        if layer in supply_layers:
            rectangles += [box for supply_layer, box in supply if supply_layer == layer]
        holes = layout_views.uncovered(layout.die, rectangles)
        open_area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in holes)
        what = "obstructions and supply pins" if layer in supply_layers else "obstructions"
        result(not holes, f"{layer}: {what} cover the die" +
               (f", {100 * open_area / die_area:.2f}% open, first hole at {holes[0][0]:.3f}, {holes[0][1]:.3f}"
                if holes else ""))

    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
