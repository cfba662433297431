#!/usr/bin/env python3

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def fail(message):
    print(f"LIBERTY DIFF FAIL: {message}")
    sys.exit(1)


TOKEN = re.compile(r'\s*(?:(\{)|(\})|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(\{|;)?|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*);)', re.S)


# Liberty as nested groups: (name, arguments, attributes, subgroups)
def parse(text, path):
    root = ("file", "", {}, [])
    stack = [root]
    position = 0
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                fail(f"{path}: unread text at offset {position}: {text[position:position + 60]!r}")
            break
        position = match.end()
        opening, closing, name, arguments, ending, attribute, value = match.groups()
        if closing:
            if len(stack) == 1:
                fail(f"{path}: a brace closes nothing at offset {position}")
            stack.pop()
        elif name and ending == "{":
            group = (name, arguments.strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif name:
            stack[-1][2][name] = arguments
        elif attribute:
            stack[-1][2][attribute] = value.strip().strip('"')
        elif opening:
            fail(f"{path}: a brace opens no group at offset {position}")
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups left open")
    return root


def walk(group, name):
    for child in group[3]:
        if child[0] == name:
            yield child
        yield from walk(child, name)


def numbers(text):
    return [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text or "")]


# A table as its variables' names, their index points and the values, the
# second variable varying fastest
class Table:
    def __init__(self, variables, indices, values, where):
        self.variables = variables
        self.indices = indices
        self.values = values
        size = 1
        for index in indices:
            size *= len(index)
        if size != len(values) or not values:
            fail(f"{where}: {len(values)} values for index sizes {[len(index) for index in indices]}")

    def at(self, point):
        # linear between index points, and beyond the ends along the last step
        def bracket(index, x):
            if len(index) == 1:
                return 0, 0, 0.0
            low = max(0, min(len(index) - 2, sum(value <= x for value in index) - 1))
            return low, low + 1, (x - index[low]) / (index[low + 1] - index[low])
        if len(self.indices) == 0:
            return self.values[0]
        if len(self.indices) == 1:
            low, high, weight = bracket(self.indices[0], point[0])
            return self.values[low] + weight * (self.values[high] - self.values[low])
        width = len(self.indices[1])
        low1, high1, weight1 = bracket(self.indices[0], point[0])
        low2, high2, weight2 = bracket(self.indices[1], point[1])
        def value(i, j):
            return self.values[i * width + j]
        near = value(low1, low2) + weight2 * (value(low1, high2) - value(low1, low2))
        far = value(high1, low2) + weight2 * (value(high1, high2) - value(high1, low2))
        return near + weight1 * (far - near)

    def points(self):
        if len(self.indices) == 0:
            return [()]
        if len(self.indices) == 1:
            return [(x,) for x in self.indices[0]]
        return [(x, y) for x in self.indices[0] for y in self.indices[1]]


# The largest difference of two tables of one arc, each read at the other's
# index points inside both tables' ranges: views written with other index
# points (another load or slew range) are compared where both were
# characterized, never on an extrapolation.
def table_difference(old, new, where):
    if old.variables != new.variables:
        fail(f"{where}: variables {old.variables} before and {new.variables} after")
    def inside(point):
        return all(max(a[0], b[0]) <= x <= min(a[-1], b[-1]) for x, a, b in zip(point, old.indices, new.indices))
    points = [point for point in old.points() + new.points() if inside(point)]
    if not points:
        fail(f"{where}: the two tables' index ranges do not overlap")
    return max([abs(old.at(point) - new.at(point)) for point in points])


# Arcs by pin, related pin and timing type, each with its tables' values in ps
def read_arcs(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    library = parse(text, path)
    templates = {}
    for template in walk(library, "lu_table_template"):
        variables = [template[2][name] for name in ("variable_1", "variable_2") if name in template[2]]
        indices = [numbers(template[2][name]) for name in ("index_1", "index_2") if name in template[2]]
        templates[template[1]] = (variables, indices)
    arcs = {}
    for pin in walk(library, "pin"):
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            # the clock tree's own arcs have no related pin
            related = timing[2].get("related_pin", "-")
            # early and late arcs of a pair stand apart by their sdf_cond
            kind = timing[2].get("timing_type", "combinational")
            if "sdf_cond" in timing[2]:
                kind += " " + timing[2]["sdf_cond"]
            key = (pin[1], related, kind)
            tables = {}
            for table in timing[3]:
                if table[0] in TABLES:
                    where = f"{path}: table {table[0]} of arc {key}"
                    if table[1] == "scalar":
                        variables, indices = [], []
                    elif table[1] in templates:
                        variables, indices = templates[table[1]]
                    else:
                        fail(f"{where}: no template {table[1]}")
                    indices = [numbers(table[2][name]) if name in table[2] else index
                               for name, index in zip(("index_1", "index_2"), indices)]
                    tables[table[0]] = Table(variables, indices, numbers(table[2].get("values")), where)
            if not tables:
                fail(f"{path}: arc {key} has no delay or constraint table")
            if key in arcs:
                fail(f"{path}: arc {key} twice")
            arcs[key] = tables
    if not arcs:
        fail(f"{path}: no timing arcs")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the earlier release's Liberty view")
    parser.add_argument("--new", required=True, help="the new release's view of the same corner")
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", type=int, default=15, help="arcs listed in the report")
    args = parser.parse_args()

    old = read_arcs(args.old)
    new = read_arcs(args.new)
    if set(old) != set(new):
        gone = sorted(set(old) - set(new))[:5]
        added = sorted(set(new) - set(old))[:5]
        fail(f"the arcs differ: {len(set(old) - set(new))} gone (such as {gone}), "
             f"{len(set(new) - set(old))} new (such as {added})")
    rows = []
    for key in sorted(old):
        if set(old[key]) != set(new[key]):
            fail(f"arc {key} has tables {sorted(old[key])} before and {sorted(new[key])} after")
        worst = {"delay": 0.0, "transition": 0.0, "constraint": 0.0}
        for table in old[key]:
            part = "transition" if "transition" in table else "constraint" if "constraint" in table else "delay"
            difference = table_difference(old[key][table], new[key][table], f"arc {key} table {table}")
            worst[part] = max(worst[part], difference)
        rows.append((max(worst.values()), key, worst))
    rows.sort(key=lambda row: (row[0], row[1]), reverse=True)
    changed = [row for row in rows if row[0] > 0]
    with open(args.report, "w") as report:
        report.write(f"old\t{args.old}\nnew\t{args.new}\n")
        report.write(f"arcs\t{len(rows)}\nchanged\t{len(changed)}\nlargest_ps\t{rows[0][0]:.2f}\n")
        for part in ("delay", "transition", "constraint"):
            largest = max(rows, key=lambda row: row[2][part])
            report.write(f"largest_{part}_ps\t{largest[2][part]:.2f}\t{largest[1][0]}\t{largest[1][1]}\t{largest[1][2]}\n")
        report.write("difference_ps\tdelay_ps\ttransition_ps\tconstraint_ps\tpin\trelated_pin\ttiming_type\n")
        for worst, (pin, related, kind), parts in rows[:args.top]:
            report.write(f"{worst:.2f}\t{parts['delay']:.2f}\t{parts['transition']:.2f}\t{parts['constraint']:.2f}"
                         f"\t{pin}\t{related}\t{kind}\n")
    print(f"LIBERTY DIFF: {len(rows)} arcs, {len(changed)} differ, largest {rows[0][0]:.2f} ps "
          f"({rows[0][1][0]} from {rows[0][1][1]}, {rows[0][1][2]})")


if __name__ == "__main__":
    main()
