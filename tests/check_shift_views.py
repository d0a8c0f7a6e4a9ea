#!/usr/bin/env python3
# Shift views of afg_port against its func views. Run: tests/check_shift_views.py [--views DIR] [CORNER ...]
import argparse
import re
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
TIME_UNIT = "1ps"
CAPACITANCE_UNIT = ["1", "fF"]
TIME_TOLERANCE = 0.01
CAPACITANCE_TOLERANCE = 0.001
# room for the binary rounding of five-decimal values, far below either tolerance
ROUNDING = 1e-9

TIME_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint",
               "fall_constraint", "retaining_rise", "retaining_fall"}
TIME_ATTRIBUTES = {"max_transition", "min_transition", "min_period", "min_pulse_width_high",
                   "min_pulse_width_low"}
CAPACITANCE_ATTRIBUTES = {"capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance",
                          "min_capacitance"}
TIME_VARIABLES = {"input_net_transition", "constrained_pin_transition", "related_pin_transition"}
CAPACITANCE_VARIABLES = {"total_output_net_capacitance", "related_out_total_output_net_capacitance"}
TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []


class Liberty:
    """One library read into groups and attributes, in the layout that write_timing_model gives."""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise LibertyError(f"{path} is missing")
        self.text = self.path.read_text()
        self.lines = self.text.split("\n")
        self.tokens = self.tokenize()
        self.position = 0
        self.library = self.statement()
        if not isinstance(self.library, Group) or self.library.kind != "library":
            raise LibertyError(f"{self.path}:{self.tokens[0][2]}: the file does not open with a library group")
        if self.position < len(self.tokens):
            self.fail("text after the library group")

    def tokenize(self):
        tokens = []
        line = 1
        position = 0
        while position < len(self.text):
            match = TOKEN.match(self.text, position)
            if not match:
                raise LibertyError(f"{self.path}:{line}: can't parse: {self.lines[line - 1].strip()}")
            word = match.group()
            if word[0] == '"':
                tokens.append(("string", word[1:-1], line))
            elif word in "(){}:;,":
                tokens.append((word, word, line))
            elif not (word.isspace() or word.startswith("/*") or word == "\\\n"):
                tokens.append(("word", word, line))
            line += word.count("\n")
            position = match.end()
        if not tokens:
            raise LibertyError(f"{self.path} is empty")
        return tokens

    def fail(self, reason):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][2]
        raise LibertyError(f"{self.path}:{line}: can't parse ({reason}): {self.lines[line - 1].strip()}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None, None)

    def take(self, *kinds):
        kind, value, line = self.peek()
        if kind not in kinds:
            self.fail(f"expected {' or '.join(kinds)}" if kind else "unexpected end of file")
        self.position += 1
        return value, line

    def end_of_statement(self, name, line):
        # write_timing_model leaves the semicolon off the cell's area, so there the line end closes it.
        kind, _, next_line = self.peek()
        if kind == ";":
            self.position += 1
        elif name != "area" or next_line == line:
            self.fail("expected ;")

    def statement(self):
        name, line = self.take("word")
        kind, _, _ = self.peek()
        if kind == ":":
            self.position += 1
            value, value_line = self.take("word", "string")
            self.end_of_statement(name, value_line)
            return ("simple", name, [value], line)
        self.take("(")
        arguments = []
        while self.peek()[0] != ")":
            if arguments:
                self.take(",")
            argument, _ = self.take("word", "string")
            arguments.append(argument)
            # two-dimensional tables from write_timing_model have no comma between their rows
            while self.peek()[0] == "string" and name == "values":
                arguments.append(self.take("string")[0])
        _, close_line = self.take(")")
        if self.peek()[0] != "{":
            self.end_of_statement(name, close_line)
            return ("complex", name, arguments, line)
        self.position += 1
        group = Group(name, arguments, line)
        while self.peek()[0] != "}":
            if self.peek()[0] is None:
                self.fail(f"{name} group of line {line} is not closed")
            item = self.statement()
            if isinstance(item, Group):
                group.groups.append(item)
            else:
                _, attribute, values, attribute_line = item
                if attribute in group.attributes:
                    raise LibertyError(f"{self.path}:{attribute_line}: {attribute} is given twice in "
                                       f"{name}({','.join(arguments)})")
                group.attributes[attribute] = (values, attribute_line)
        self.position += 1
        return group


def numbers(values, path, line):
    try:
        return [[float(item) for item in value.split(",")] for value in values]
    except ValueError:
        raise LibertyError(f"{path}:{line}: not a list of numbers: {values}")


def timing_key(group):
    def attribute(name):
        return group.attributes.get(name, ([""], 0))[0][0]
    return (attribute("related_pin"), attribute("timing_type"), attribute("timing_sense"))


def arc_name(key):
    return " ".join(part for part in (key[0] or "-", key[1], key[2]) if part)


def child_keys(group):
    """Children by identity: a timing group by its arc, any other group by kind and arguments."""
    keyed = {}
    for child in group.groups:
        base = ("timing", timing_key(child)) if child.kind == "timing" else (child.kind, tuple(child.arguments))
        count = sum(1 for key in keyed if key[:2] == base)
        keyed[base + (count,)] = child
    return keyed


class Comparison:
    def __init__(self, func, shift):
        self.func = func
        self.shift = shift
        self.differences = []
        self.arcs = 0
        self.values = 0
        self.largest = 0.0
        self.templates = self.read_templates(func)

    @staticmethod
    def read_templates(liberty):
        templates = {}
        for group in liberty.library.groups:
            if group.kind == "lu_table_template":
                variables = [group.attributes.get(f"variable_{axis}", ([""], 0))[0][0] for axis in (1, 2, 3)]
                templates[group.arguments[0]] = [variable for variable in variables if variable]
        return templates

    def differ(self, context, text):
        self.differences.append(f"{', '.join(context)}: {text}")

    def tolerance(self, unit):
        return {"time": TIME_TOLERANCE, "capacitance": CAPACITANCE_TOLERANCE}.get(unit, 0.0)

    def compare_number(self, context, unit, func_value, shift_value):
        difference = abs(func_value - shift_value)
        if unit == "time":
            self.largest = max(self.largest, difference)
        if difference > self.tolerance(unit) + ROUNDING:
            suffix = {"time": " ps", "capacitance": " fF"}.get(unit, "")
            self.differ(context, f"func {func_value:.5f}, shift {shift_value:.5f}, "
                                 f"difference {difference:.5f}{suffix}")

    def index_unit(self, group, name):
        # a table's arguments and a template's both start with the template name
        variables = self.templates.get(group.arguments[0] if group.arguments else "", [])
        axis = int(name.split("_")[1]) - 1
        variable = variables[axis] if axis < len(variables) else ""
        if variable in TIME_VARIABLES:
            return "time"
        if variable in CAPACITANCE_VARIABLES:
            return "capacitance"
        return None

    def compare_attribute(self, context, group, name, func_entry, shift_entry):
        (func_values, func_line), (shift_values, shift_line) = func_entry, shift_entry
        context = context + [name]
        if name == "values" or re.fullmatch(r"index_\d", name):
            if name == "values":
                unit = "time" if group.kind in TIME_TABLES else None
            else:
                unit = self.index_unit(group, name)
            func_rows = numbers(func_values, self.func.path, func_line)
            shift_rows = numbers(shift_values, self.shift.path, shift_line)
            if [len(row) for row in func_rows] != [len(row) for row in shift_rows]:
                self.differ(context, f"func has {[len(row) for row in func_rows]} entries, "
                                     f"shift {[len(row) for row in shift_rows]}")
                return
            for row, (func_row, shift_row) in enumerate(zip(func_rows, shift_rows)):
                for column, (func_value, shift_value) in enumerate(zip(func_row, shift_row)):
                    index = f"{row},{column}" if len(func_rows) > 1 else f"{column}"
                    self.compare_number(context[:-1] + [f"{name} index {index}"], unit, func_value, shift_value)
                    if name == "values":
                        self.values += 1
            return
        if len(func_values) == 1 and len(shift_values) == 1:
            try:
                func_value, shift_value = float(func_values[0]), float(shift_values[0])
            except ValueError:
                pass
            else:
                unit = ("time" if name in TIME_ATTRIBUTES else
                        "capacitance" if name in CAPACITANCE_ATTRIBUTES else None)
                self.compare_number(context, unit, func_value, shift_value)
                return
        if func_values != shift_values:
            self.differ(context, f"func {', '.join(func_values)}, shift {', '.join(shift_values)}")

    def compare_group(self, context, func, shift):
        for name in sorted(set(func.attributes) | set(shift.attributes)):
            if name not in shift.attributes:
                self.differ(context, f"{name} only in the func view")
            elif name not in func.attributes:
                self.differ(context, f"{name} only in the shift view")
            else:
                self.compare_attribute(context, func, name, func.attributes[name], shift.attributes[name])
        func_children, shift_children = child_keys(func), child_keys(shift)
        for key in list(func_children) + [key for key in shift_children if key not in func_children]:
            kind, identity, count = key
            if kind == "timing":
                label = f"arc {arc_name(identity)}"
            elif kind in ("cell", "pin", "bus", "pg_pin", "type", "lu_table_template"):
                label = f"{kind.replace('lu_table_template', 'template')} {','.join(identity)}"
            else:
                label = f"table {kind}" + (f"({','.join(identity)})" if identity else "")
            if count:
                label += f" (copy {count + 1})"
            if key not in shift_children:
                self.differ(context + [label], "only in the func view")
            elif key not in func_children:
                self.differ(context + [label], "only in the shift view")
            else:
                if kind == "timing":
                    self.arcs += 1
                self.compare_group(context + [label], func_children[key], shift_children[key])


def check_library(liberty, name):
    """Units, name and table shapes of one view on its own."""
    library = liberty.library
    if library.arguments != [name]:
        raise LibertyError(f"{liberty.path}: library {','.join(library.arguments)}, expected {name}")
    time_unit = library.attributes.get("time_unit", ([None], 0))[0][0]
    if time_unit != TIME_UNIT:
        raise LibertyError(f"{liberty.path}: time unit {time_unit}, expected {TIME_UNIT}")
    capacitance_unit = library.attributes.get("capacitive_load_unit", ([None], 0))[0]
    if capacitance_unit != CAPACITANCE_UNIT:
        raise LibertyError(f"{liberty.path}: capacitive load unit {capacitance_unit}, expected {CAPACITANCE_UNIT}")
    cells = [group for group in library.groups if group.kind == "cell"]
    if not cells:
        raise LibertyError(f"{liberty.path}: no cell")
    templates = Comparison.read_templates(liberty)
    arcs = 0
    for cell in cells:
        if not any(group.kind == "pin" for group in walk(cell)):
            raise LibertyError(f"{liberty.path}:{cell.line}: cell {','.join(cell.arguments)} has no pin")
        for timing in (group for group in walk(cell) if group.kind == "timing"):
            arcs += 1
            for table in timing.groups:
                check_table(liberty, table, templates)
    if not arcs:
        raise LibertyError(f"{liberty.path}: no timing arc")


def walk(group):
    for child in group.groups:
        yield child
        yield from walk(child)


def check_table(liberty, table, templates):
    if "values" not in table.attributes:
        raise LibertyError(f"{liberty.path}:{table.line}: {table.kind} has no values")
    template = table.arguments[0] if table.arguments else ""
    if template != "scalar" and template not in templates:
        raise LibertyError(f"{liberty.path}:{table.line}: {table.kind} names the unknown template {template}")
    axes = []
    for axis in range(1, len(templates.get(template, [])) + 1):
        if f"index_{axis}" not in table.attributes:
            raise LibertyError(f"{liberty.path}:{table.line}: {table.kind} has no index_{axis}")
        entries, line = table.attributes[f"index_{axis}"]
        axes.append(len(numbers(entries, liberty.path, line)[0]))
    entries, line = table.attributes["values"]
    rows = numbers(entries, liberty.path, line)
    shape = [len(row) for row in rows]
    if len(axes) == 0:
        expected = [1]
    elif len(axes) == 1:
        expected = axes
    else:
        expected = [axes[1]] * axes[0]
    if len(axes) > 2 or shape != expected:
        raise LibertyError(f"{liberty.path}:{line}: {table.kind} values are {shape} for axes {axes}")


def check_corner(views, corner):
    names = [f"afg_port_{corner}", f"afg_port_shift_{corner}"]
    try:
        func, shift = (Liberty(views / f"{name}.lib") for name in names)
        for liberty, name in zip((func, shift), names):
            check_library(liberty, name)
    except (LibertyError, OSError, UnicodeDecodeError) as error:
        print(f"shift_views FAIL: corner {corner}, {error}")
        return False
    comparison = Comparison(func, shift)
    library = comparison.func.library
    try:
        comparison.compare_group([f"corner {corner}"], library, comparison.shift.library)
    except LibertyError as error:
        print(f"shift_views FAIL: corner {corner}, {error}")
        return False
    summary = f"corner {corner}, {comparison.arcs} arcs, {comparison.values} values, " \
              f"largest difference {comparison.largest:.5f} ps"
    if comparison.differences:
        for difference in comparison.differences:
            print(f"shift_views FAIL: {difference}")
        print(f"shift_views FAIL: {summary}, {len(comparison.differences)} beyond tolerance")
        return False
    print(f"shift_views PASS: {summary}")
    return True


def main():
    parser = argparse.ArgumentParser(description="afg_port shift views against the func views")
    parser.add_argument("--views", default=Path(__file__).resolve().parent.parent / "build/afg_port", type=Path)
    parser.add_argument("corners", nargs="*", default=CORNERS)
    arguments = parser.parse_args()
    results = [check_corner(arguments.views, corner) for corner in arguments.corners]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
