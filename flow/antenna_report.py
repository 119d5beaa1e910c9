"""Verdict on the report database of the strict antenna deck.

The sign-off command's notes on closing let a ratio up to 220 stand against
the rule's 200 for this deck. Any other rule, a missing or unfinished
database, or an item without its ratio fails the check.
"""

import re
import sys
import xml.etree.ElementTree as ElementTree

ALLOWED_RATIO = 220.0
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1", "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
VALUE = re.compile(r"^(?:\[#(\w+)\] )?(\w+): (.*)$")


def items(path):
    root = ElementTree.parse(path).getroot()
    categories = [c.findtext("name") for c in root.iter("category")]
    if not any(name.startswith("Ant.b_") for name in categories):
        raise ValueError(f"{path} lists no Ant.b category, so the deck did not finish")
    for item in root.iter("item"):
        category = item.findtext("category").strip("'")
        values = {}
        shape = None
        for value in item.iter("value"):
            match = VALUE.match(value.text or "")
            if not match:
                raise ValueError(f"unparsed value in {category}: {value.text!r}")
            tag, kind, text = match.groups()
            if tag:
                values[tag] = float(text)
            elif kind in ("polygon", "box"):
                shape = text
        yield category, shape, values


def gate_origin(shape):
    points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", shape or "")
    if not points:
        return "unknown"
    x = min(float(p[0]) for p in points)
    y = min(float(p[1]) for p in points)
    return f"({x:.2f}, {y:.2f})"


def main(path, report):
    failures = []
    standing = []
    count = 0
    try:
        for category, shape, values in items(path):
            count += 1
            rule, _, layer = category.partition("_")
            tag = CUMULATIVE.get(layer)
            if rule not in ("Ant.b", "Ant.d") or tag is None:
                failures.append(f"{category} at gate {gate_origin(shape)}")
                continue
            if tag not in values:
                failures.append(f"{category} at gate {gate_origin(shape)} has no {tag} value")
                continue
            line = f"{category} ratio {values[tag]:.1f} at gate {gate_origin(shape)}"
            (failures if values[tag] > ALLOWED_RATIO else standing).append(line)
    except (OSError, ElementTree.ParseError, ValueError, AttributeError) as error:
        failures.append(f"cannot read {path}: {error}")
    with open(report, "w") as out:
        out.write(f"INFO report database {path}, {count} items\n")
        for line in standing:
            out.write(f"INFO may stand {line}\n")
        for line in failures:
            out.write(f"INFO fails {line}\n")
        verdict = "FAIL" if failures else "PASS"
        out.write(f"{verdict} antenna_strict             {len(failures)} items over a ratio of "
                  f"{ALLOWED_RATIO:.0f} or outside the ratio rules, {len(standing)} between 200 and "
                  f"{ALLOWED_RATIO:.0f}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
