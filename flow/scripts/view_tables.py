#!/usr/bin/env python3
# Timing tables of a block's Liberty view

"""Fill write_timing_model's arcs with the tables that abstract.tcl measured.

Check arcs become tables over the clock pin's and the data pin's slew, with the derates of the paths inside. Each
clocked output and each path straight through gets an early and a late arc, over the slew at its related pin and
the load. The load axis is write_timing_model's own, taken relative to its latest arrival. Each input's capacitance
gets its range, and each output a load limit. The check margins that abstract.tcl took underated at ideal slews
must equal write_timing_model's own, or the view is not written.
"""

import argparse
import collections
import re
import sys

CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
DELAY_TABLES = ("cell_rise", "cell_fall")
NUMBER = "{:.5f}".format
TOLERANCE_PS = 0.01

# Load limit on every output, in fF
# The output arcs time the block's driver into the load at the pin and leave out the resistance of the block's own
# wire from driver to pin (about 575 ohm at out_data[34] of the tile). Flat timing of the fifth top read 12.3 ps
# between the two at FF on tile outputs that drove about 35 fF of top wire unbuffered. With this limit the parent's
# repair buffers such a net near the pin, which keeps that error to about 7 ps at FF, from the same figures.
OUTPUT_MAX_CAPACITANCE_FF = 20.0


def read_tables(path):
    checks = collections.defaultdict(dict)
    outputs = collections.defaultdict(dict)
    through = collections.defaultdict(dict)
    loads = collections.defaultdict(dict)
    underated = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"{path}:{number}: expected 7 fields, read {len(fields)}")
            kind, port, edge, side, clock_slew, data_slew, value = fields
            if kind == "check":
                checks[port, edge, side][float(clock_slew), float(data_slew)] = float(value)
            elif kind == "output":
                outputs[port, edge, side][float(clock_slew)] = float(value)
            elif kind == "underated":
                underated[port, edge, side] = float(value)
            elif kind == "load":
                loads[port][side] = float(value)
            elif kind == "through":
                source, sink = port.split(">")
                through[source, sink, edge, side][float(data_slew)] = float(value)
            else:
                sys.exit(f"{path}:{number}: unknown kind {kind}")
    return checks, outputs, through, loads, underated


def axis(values):
    return ", ".join(NUMBER(value) for value in values)


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


class View:
    def __init__(self, tables, reference_slew, output_max_capacitance):
        self.output_max_capacitance = output_max_capacitance
        self.checks, self.outputs, self.through, self.loads, self.underated = tables
        self.reference_slew = reference_slew
        self.clock_slews = sorted({clock for table in self.checks.values() for clock, _ in table})
        self.data_slews = sorted({data for table in self.checks.values() for _, data in table})
        self.output_slews = sorted({slew for table in self.outputs.values() for slew in table} - {reference_slew})
        self.through_slews = sorted({slew for table in self.through.values() for slew in table} - {reference_slew})
        self.load_templates = {}
        self.counts = collections.Counter()

    def templates(self, indent):
        lines = [
            f"{indent}lu_table_template(check_slews) {{",
            f"{indent}  variable_1 : related_pin_transition;",
            f"{indent}  variable_2 : constrained_pin_transition;",
            f'{indent}  index_1("{axis(self.clock_slews)}");',
            f'{indent}  index_2("{axis(self.data_slews)}");',
            f"{indent}}}",
        ]
        for name, loads in self.load_templates.items():
            for prefix, slews in (("clock", self.output_slews), ("input", self.through_slews)):
                lines += [
                    f"{indent}lu_table_template({prefix}_slew_{name}) {{",
                    f"{indent}  variable_1 : input_net_transition;",
                    f"{indent}  variable_2 : total_output_net_capacitance;",
                    f'{indent}  index_1("{axis(slews)}");',
                    f'{indent}  index_2("{loads}");',
                    f"{indent}}}",
                ]
        return lines

    def check_group(self, pin, lines, kind):
        indent = lines[0][: len(lines[0]) - len(lines[0].lstrip())]
        related = re.search(r'related_pin : "([^"]+)"', "\n".join(lines)).group(1)
        result = [lines[0], f'{indent}  related_pin : "{related}";', f"{indent}  timing_type : {kind};"]
        for edge in ("rise", "fall"):
            if not any(f"{edge}_constraint(" in line for line in lines):
                continue
            self.compare(pin, edge, CHECK_TYPES[kind], lines)
            table = self.checks.get((pin, edge, CHECK_TYPES[kind]))
            if table is None:
                sys.exit(f"view_tables: no {CHECK_TYPES[kind]} margins measured for {pin} {edge}")
            rows = []
            for clock in self.clock_slews:
                try:
                    rows.append(axis(table[clock, data] for data in self.data_slews))
                except KeyError:
                    sys.exit(f"view_tables: {pin} {edge} {CHECK_TYPES[kind]} lacks a margin at clock slew {clock}")
            result += self.table(indent + "  ", f"{edge}_constraint", "check_slews", rows)
            self.counts["check tables"] += 1
        result.append(f"{indent}}}")
        return result

    def delay_groups(self, pin, lines, arrivals, slews, prefix, clock_pin):
        """An early and a late arc from one write_timing_model arc, each over related slew and load."""
        indent = lines[0][: len(lines[0]) - len(lines[0].lstrip())]
        text = "\n".join(lines)
        head = [line for line in lines[1:] if re.match(r"\s*(related_pin|timing_sense|timing_type)\b", line)]
        groups = {}
        for name, template, body in re.findall(r"(\w+)\((\w+)\) \{(.*?)\}", text, re.S):
            groups[name] = (template, body)
        result = []
        # OpenSTA keeps only the first of two timing groups with the same pins, type and condition, so the early and
        # late arcs are told apart by a condition on the clock pin, which a clock never holds constant.
        for side, condition in (("min", f"!{clock_pin}"), ("max", clock_pin)):
            result += [lines[0], *head, f'{indent}  when : "{condition}";']
            for name, (template, body) in groups.items():
                if name not in DELAY_TABLES:
                    result.append(f"{indent}  {name}({template}) {{")
                    result += [f"{indent}    {line.strip()}" for line in body.strip().splitlines()]
                    result.append(f"{indent}  }}")
                    continue
                edge = name.split("_")[1]
                loads = re.search(r'index_1\("([^"]+)"\)', body).group(1)
                values = numbers(re.search(r'values\("([^"]+)"\)', body).group(1))
                self.load_templates.setdefault(template, loads)
                measured = arrivals(edge, side)
                latest = arrivals(edge, "max")[self.reference_slew]
                rows = [axis(measured[slew] + value - latest for value in values) for slew in slews]
                result += self.table(indent + "  ", name, f"{prefix}_slew_{template}", rows)
            result.append(f"{indent}}}")
        self.counts[f"{prefix} arcs"] += 2
        return result

    def compare(self, pin, edge, side, lines):
        """Stop unless the margin measured underated at ideal slews is write_timing_model's own."""
        text = "\n".join(lines)
        match = re.search(edge + r'_constraint\(scalar\) \{\s*values\("([^"]+)"\)', text)
        if match is None:
            sys.exit(f"view_tables: {pin} {edge} {side} is no scalar in write_timing_model's Liberty")
        theirs = float(match.group(1))
        ours = self.underated.get((pin, edge, side))
        if ours is None or abs(ours - theirs) > TOLERANCE_PS:
            sys.exit(f"view_tables: {pin} {edge} {side} margin {ours} ps, write_timing_model {theirs} ps")
        self.counts["margins equal to write_timing_model's"] += 1

    def capacitances(self, line, load):
        """The pin's load at both ends of its range, which OpenSTA gives early and late paths."""
        indent = line[: len(line) - len(line.lstrip())]
        least, greatest = NUMBER(load["min"]), NUMBER(load["max"])
        self.counts["load ranges"] += 1
        return [f"{indent}capacitance : {greatest};", f"{indent}rise_capacitance : {greatest};",
                f"{indent}fall_capacitance : {greatest};", f"{indent}rise_capacitance_range ({least}, {greatest});",
                f"{indent}fall_capacitance_range ({least}, {greatest});"]

    @staticmethod
    def table(indent, name, template, rows):
        lines = [f"{indent}{name}({template}) {{"]
        joined = ", \\\n".join(f'{indent}    "{row}"' for row in rows)
        lines.append(f"{indent}  values( \\\n{joined});")
        lines.append(f"{indent}}}")
        return lines

    def rewrite(self, text):
        lines = text.splitlines(keepends=False)
        clock_pin = None
        for index, line in enumerate(lines):
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match and index + 2 < len(lines) and any("clock : true" in next for next in lines[index + 1 : index + 4]):
                clock_pin = match.group(1)
        if clock_pin is None:
            sys.exit("view_tables: no clock pin in the Liberty")
        result = []
        pin = None
        index = 0
        template_at = None
        load_unit_ff = False
        while index < len(lines):
            line = lines[index]
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
            elif re.match(r"\s*bus\(", line):
                pin = None
            if re.match(r"\s*capacitive_load_unit\s*\(1,\s*fF\);", line):
                load_unit_ff = True
            if pin is not None and re.match(r"\s*direction : output;", line):
                if not load_unit_ff:
                    sys.exit("view_tables: no capacitive_load_unit (1,fF) ahead of the first output pin")
                indent = line[: len(line) - len(line.lstrip())]
                result += [line, f"{indent}max_capacitance : {NUMBER(self.output_max_capacitance)};"]
                self.counts["output load limits"] += 1
                index += 1
                continue
            if pin in self.loads and re.match(r"\s*capacitance : ", line):
                result += self.capacitances(line, self.loads[pin])
                index += 1
                continue
            if re.match(r"\s*lu_table_template\(", line) and template_at is None:
                template_at = len(result)
            if re.match(r"\s*timing\(\) \{", line):
                depth = 0
                group = []
                while True:
                    group.append(lines[index])
                    depth += lines[index].count("{") - lines[index].count("}")
                    if depth == 0:
                        break
                    index += 1
                result += self.timing_group(pin, group, clock_pin)
            else:
                result.append(line)
            index += 1
        if template_at is None:
            sys.exit("view_tables: no table template in the Liberty")
        indent = result[template_at][: len(result[template_at]) - len(result[template_at].lstrip())]
        result[template_at:template_at] = self.templates(indent)
        return "\n".join(result) + "\n"

    def timing_group(self, pin, group, clock_pin):
        text = "\n".join(group)
        kind = re.search(r"timing_type : (\w+);", text).group(1)
        related = re.search(r'related_pin : "([^"]+)"', text)
        if kind in CHECK_TYPES:
            return self.check_group(pin, group, kind)
        if kind == "rising_edge":
            if not any((pin, edge, side) in self.outputs for edge in ("rise", "fall") for side in ("min", "max")):
                sys.exit(f"view_tables: no arrivals measured at {pin}")
            return self.delay_groups(
                pin, group, lambda edge, side: self.outputs[pin, edge, side], self.output_slews, "clock",
                clock_pin)
        if kind == "combinational":
            source = related.group(1)
            if (source, pin, "rise", "max") not in self.through and (source, pin, "fall", "max") not in self.through:
                sys.exit(f"view_tables: no delays measured from {source} to {pin}")
            return self.delay_groups(
                pin, group, lambda edge, side: self.through[source, pin, edge, side], self.through_slews,
                "input", clock_pin)
        self.counts[f"{kind} arcs kept"] += 1
        return group


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arcs", required=True, help="write_timing_model's Liberty")
    parser.add_argument("--tables", required=True, help="margins, arrivals and delays from abstract.tcl")
    parser.add_argument("--out", required=True, help="the view's Liberty")
    parser.add_argument("--reference-slew", type=float, default=0.0,
                        help="slew in ps at which write_timing_model timed the block")
    parser.add_argument("--output-max-capacitance", type=float, default=OUTPUT_MAX_CAPACITANCE_FF,
                        help="load limit of every output in fF")
    options = parser.parse_args()
    view = View(read_tables(options.tables), options.reference_slew, options.output_max_capacitance)
    with open(options.arcs) as handle:
        text = view.rewrite(handle.read())
    with open(options.out, "w") as handle:
        handle.write(text)
    counts = ", ".join(f"{count} {name}" for name, count in sorted(view.counts.items()))
    print(f"view_tables: wrote {options.out}: {counts}")


if __name__ == "__main__":
    main()
