#!/usr/bin/env python3
"""Global-route estimate against extraction"""

import argparse
import math
import re
import sys

import numpy as np

LENGTH_BINS = [(0.0, 20.0, "<20"), (20.0, 50.0, "20-50"), (50.0, 100.0, "50-100"),
               (100.0, 200.0, "100-200"), (200.0, math.inf, ">200")]
KINDS = ("signal", "clock")
CORNERS = ("ss", "ff")
SLEW_LIMIT_PS = 320.0


class InputError(Exception):
    pass


def progress(text):
    print(f"correlate: {text}", flush=True)


def unescape(name):
    return name.replace("\\", "") if "\\" in name else name


# SPEF totals

SPEF_UNITS = {"C_UNIT": {"FF": 1.0, "PF": 1e3, "NF": 1e6, "F": 1e15},
              "R_UNIT": {"OHM": 1e-3, "KOHM": 1.0, "MOHM": 1e3}}
SPEF_SECTIONS = {"*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"}


def spef_totals(path):
    """Return {net: [resistance kOhm, capacitance fF]} from a SPEF."""
    scale = {"C_UNIT": None, "R_UNIT": None}
    names = {}
    totals = {}
    section = "header"
    net = None
    with open(path, encoding="utf-8", errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            head = fields[0]
            parsed = True
            try:
                if head == "*D_NET" and len(fields) == 3 and None not in scale.values():
                    net = unescape(names.get(fields[1], fields[1]))
                    totals[net] = [0.0, float(fields[2]) * scale["C_UNIT"]]
                    section = "net"
                elif head in ("*CONN", "*CAP", "*RES") and net is not None:
                    section = head
                elif head == "*END" and net is not None:
                    net = None
                    section = "between"
                elif head in SPEF_SECTIONS and net is None:
                    section = head
                elif section == "header" and head.startswith("*"):
                    key = head[1:]
                    if key in scale:
                        scale[key] = float(fields[1]) * SPEF_UNITS[key][fields[2].upper()]
                elif section == "*NAME_MAP":
                    parsed = len(fields) == 2 and head.startswith("*")
                    names[head] = fields[-1]
                elif section == "*CONN":
                    parsed = head in ("*I", "*P", "*N")
                elif section == "*CAP":
                    parsed = len(fields) in (3, 4) and float(fields[-1]) >= 0
                elif section == "*RES":
                    parsed = len(fields) == 4
                    totals[net][0] += float(fields[3]) * scale["R_UNIT"]
                else:
                    parsed = section in SPEF_SECTIONS
            except (ValueError, KeyError, IndexError):
                parsed = False
            if not parsed:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
    if None in scale.values():
        raise InputError(f"{path}: no C_UNIT or R_UNIT in the header")
    if not totals:
        raise InputError(f"{path}: no *D_NET")
    return totals


def command_totals(arguments):
    totals = spef_totals(arguments.spef)
    out = sys.stdout
    for net, (resistance, capacitance) in totals.items():
        out.write(f"{net}\t{resistance:.6g}\t{capacitance:.6g}\n")


# Tables

FIXED_COLUMNS = ("net", "kind", "driver", "unit", "rule", "pins")
VALUE_COLUMNS = ("wire_r_kohm", "wire_c_ff", "slew_ss_ps", "slew_ff_ps")


class Table:
    def __init__(self, path):
        self.path = path
        with open(path, encoding="utf-8") as stream:
            lines = stream.read().split("\n")
        if lines and lines[-1] == "":
            lines.pop()
        if not lines:
            raise InputError(f"{path}: empty file")
        header = lines[0].split("\t")
        if tuple(header[:6]) != FIXED_COLUMNS or tuple(header[-4:]) != VALUE_COLUMNS:
            raise InputError(f"{path}:1: unexpected header")
        self.layers = [title[4:] for title in header[6:-4] if title.startswith("len_")]
        self.vias = [title[4:] for title in header[6:-4] if title.startswith("via_")]
        if len(self.layers) + len(self.vias) != len(header) - 10:
            raise InputError(f"{path}:1: unexpected column in the header")
        numeric = header[5:]
        rows = []
        self.names, self.kind, self.driver, self.unit, self.rule = [], [], [], [], []
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            if fields[1] not in KINDS:
                raise InputError(f"{path}:{number}: unknown kind {fields[1]}")
            try:
                rows.append([math.nan if value == "NA" else float(value) for value in fields[5:]])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed value in: {line}") from None
            self.names.append(unescape(fields[0]))
            self.kind.append(fields[1])
            self.driver.append(fields[2])
            self.unit.append(fields[3])
            self.rule.append(fields[4])
        if not rows:
            raise InputError(f"{path}: no nets in the table")
        data = np.array(rows, dtype=float)
        column = {title: data[:, index] for index, title in enumerate(numeric)}
        self.length = {layer: column["len_" + layer] for layer in self.layers}
        self.via_count = {via: column["via_" + via] for via in self.vias}
        self.total_length = np.sum([self.length[layer] for layer in self.layers], axis=0)
        self.resistance = column["wire_r_kohm"]
        self.capacitance = column["wire_c_ff"]
        self.slew = {"ss": column["slew_ss_ps"], "ff": column["slew_ff_ps"]}
        self.pins = column["pins"]
        self.index = {name: row for row, name in enumerate(self.names)}
        if len(self.index) != len(self.names):
            raise InputError(f"{path}: a net is listed twice")

    def take(self, rows):
        """Reorder every column to the given rows."""
        self.names = [self.names[row] for row in rows]
        self.kind = np.array([self.kind[row] for row in rows])
        self.driver = np.array([self.driver[row] for row in rows])
        self.unit = np.array([self.unit[row] for row in rows])
        self.rule = np.array([self.rule[row] for row in rows])
        self.length = {layer: values[rows] for layer, values in self.length.items()}
        self.via_count = {via: values[rows] for via, values in self.via_count.items()}
        self.total_length = self.total_length[rows]
        self.resistance = self.resistance[rows]
        self.capacitance = self.capacitance[rows]
        self.slew = {corner: values[rows] for corner, values in self.slew.items()}
        self.pins = self.pins[rows]


def read_platform(path):
    """Return {layer: (r, c)} and {via: r} from set_layer_rc lines."""
    layers, vias = {}, {}
    pattern = re.compile(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?\s*$")
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#") or text.startswith("set_wire_rc"):
                continue
            match = pattern.match(text)
            if not match:
                raise InputError(f"{path}:{number}: unparsed line: {text}")
            kind, name, resistance, capacitance = match.groups()
            if kind == "layer":
                layers[name] = (float(resistance), float(capacitance) if capacitance else 0.0)
            else:
                vias[name] = float(resistance)
    if not layers:
        raise InputError(f"{path}: no set_layer_rc lines")
    return layers, vias


def join(estimate, extract, label):
    common = [name for name in estimate.names if name in extract.index]
    total = max(len(estimate.names), len(extract.names))
    share = len(common) / total
    progress(f"{label}: {len(common)} of {len(estimate.names)} estimated and {len(extract.names)} "
             f"extracted nets matched ({100 * share:.1f}%)")
    if share < 0.95:
        raise InputError(f"{label}: only {100 * share:.1f}% of the nets matched, 95% needed")
    estimate.take(np.array([estimate.index[name] for name in common], dtype=int))
    extract.take(np.array([extract.index[name] for name in common], dtype=int))
    return common


# Statistics

def ratio_stats(estimate, extract, mask):
    """Median, 10th and 90th percentile of estimate / extraction over a mask."""
    valid = mask & np.isfinite(estimate) & np.isfinite(extract) & (extract > 0)
    if not valid.any():
        return None
    ratio = estimate[valid] / extract[valid]
    return np.median(ratio), np.percentile(ratio, 90), np.percentile(ratio, 10)


def cell(stats):
    return f"{'-':>14}" if stats is None else f"{stats[2]:4.2f} {stats[0]:4.2f} {stats[1]:4.2f}"


def print_ratio_table(title, groups, quantities):
    """One line per group, with median/p90 of each quantity's ratio."""
    print()
    print(title)
    print(f"  {'group':<24} {'nets':>7}  " + "  ".join(f"{name:>14}" for name, _, _ in quantities)
          + "  shortfall ss/ff ps")
    for label, mask, shortfall in groups:
        if not mask.any():
            continue
        cells = "  ".join(cell(ratio_stats(estimate, extract, mask)) for _, estimate, extract in quantities)
        print(f"  {label[:24]:<24} {int(mask.sum()):>7}  {cells}  {shortfall(mask)}")


def shortfall_text(estimate_slew, extract_slew):
    def text(mask):
        parts = []
        for corner in CORNERS:
            difference = extract_slew[corner][mask] - estimate_slew[corner][mask]
            difference = difference[np.isfinite(difference)]
            parts.append(f"{difference.max():6.1f}" if difference.size else "     -")
        return "/".join(parts)
    return text


def comparison_tables(heading, kind, length, unit, estimate, extract):
    """Ratio tables by length bin and by unit, signal and clock apart.

    estimate and extract are dicts with C, R and slew at each corner.
    """
    quantities = [("C", estimate["C"], extract["C"]), ("R", estimate["R"], extract["R"]),
                  ("slew ss", estimate["ss"], extract["ss"]), ("slew ff", estimate["ff"], extract["ff"])]
    shortfall = shortfall_text(estimate, extract)
    for net_kind in KINDS:
        is_kind = kind == net_kind
        if not is_kind.any():
            continue
        groups = [(f"{name} um", is_kind & (length >= low) & (length < high), shortfall)
                  for low, high, name in LENGTH_BINS]
        groups.append(("all", is_kind, shortfall))
        print_ratio_table(f"{heading}, {net_kind} nets by routed length (p10 median p90 of estimate/extraction)",
                          groups, quantities)
    for net_kind in KINDS:
        is_kind = kind == net_kind
        if not is_kind.any():
            continue
        # Units with few nets of this kind (mostly clock buffers, which are
        # named after their nets) are put together.
        units, counts = np.unique(unit[is_kind], return_counts=True)
        order = np.argsort(-counts)
        small = max(20, 0.005 * is_kind.sum())
        groups = [(units[index], is_kind & (unit == units[index]), shortfall) for index in order
                  if counts[index] >= small]
        few = np.isin(unit, units[counts < small]) & is_kind
        if few.any():
            groups.append((f"{int((counts < small).sum())} others", few, shortfall))
        print_ratio_table(f"{heading}, {net_kind} nets by unit of the driver (p10 median p90 of estimate/extraction)",
                          groups, quantities)


def worst_nets(names, estimate, extract, table_estimate, table_extract, count):
    print()
    print(f"Worst {count} nets by slew shortfall at ss (extraction - estimate)")
    print(f"  {'net':<48} {'kind':<6} {'driver':<24} {'gr um':>7} {'dr um':>7} {'C est/ext fF':>15} "
          f"{'R est/ext kOhm':>15} {'ss est/ext ps':>15} {'ff est/ext ps':>15}")
    difference = extract["ss"] - estimate["ss"]
    difference = np.where(np.isfinite(difference), difference, -math.inf)
    for row in np.argsort(-difference)[:count]:
        print(f"  {names[row][:48]:<48} {table_extract.kind[row]:<6} {table_extract.driver[row][:24]:<24} "
              f"{table_estimate.total_length[row]:7.1f} {table_extract.total_length[row]:7.1f} "
              f"{estimate['C'][row]:7.2f}/{extract['C'][row]:<7.2f} "
              f"{estimate['R'][row]:7.3f}/{extract['R'][row]:<7.3f} "
              f"{estimate['ss'][row]:7.1f}/{extract['ss'][row]:<7.1f} "
              f"{estimate['ff'][row]:7.1f}/{extract['ff'][row]:<7.1f}")


# Layer fit

def layer_model(table, platform_layers, platform_vias, fit_layers, pin_via):
    """Split the platform's estimate into the fitted layers' lengths and a fixed part.

    The estimate lumps one via into the stub from each pin to its gcell
    centre, which the router's lengths do not count, so every pin gets one.
    """
    lengths = np.column_stack([table.length[layer] for layer in fit_layers])
    fixed_c = np.zeros(len(table.names))
    fixed_r = table.pins * platform_vias.get(pin_via, 0.0)
    for layer in table.layers:
        if layer in fit_layers:
            continue
        resistance, capacitance = platform_layers.get(layer, (0.0, 0.0))
        fixed_c += capacitance * table.length[layer]
        fixed_r += resistance * table.length[layer]
    for via in table.vias:
        fixed_r += platform_vias.get(via, 0.0) * table.via_count[via]
    return lengths, fixed_r, fixed_c


def fit_layers(lengths, target, weight_length, platform_values, names, label):
    """Least squares of target = lengths x, every um of wire weighted alike.

    Each net's residual per um is weighted by its length, which is the
    residual squared over the length. A layer whose value comes out at or
    below zero keeps the platform's value and the rest are fitted again.
    """
    values = np.array(platform_values, dtype=float)
    share = lengths.sum(axis=0) / lengths.sum()
    free = share >= 0.005
    for index in np.flatnonzero(~free):
        progress(f"{label}: {names[index]} carries {100 * share[index]:.2f}% of the wire, it keeps the platform's value")
    scale = 1.0 / np.sqrt(weight_length)
    while free.any():
        rest = target - lengths[:, ~free] @ values[~free]
        solution, _, rank, _ = np.linalg.lstsq(lengths[:, free] * scale[:, None], rest * scale, rcond=None)
        if rank < free.sum():
            raise InputError(f"{label}: the fit is singular (rank {rank} of {free.sum()})")
        if (solution > 0).all():
            values[free] = solution
            break
        first_bad = np.flatnonzero(free)[np.argmax(solution <= 0)]
        progress(f"{label}: {names[first_bad]} fitted at or below zero, it keeps the platform's value")
        free[first_bad] = False
    return values


def slew_model(driver, delta_c, delta_rc, delta_slew):
    """Fit slew change = a dC + b d(RC) per driver cell, falling back to all nets."""
    valid = np.isfinite(delta_c) & np.isfinite(delta_rc) & np.isfinite(delta_slew)
    matrix = np.column_stack([delta_c, delta_rc])
    overall, *_ = np.linalg.lstsq(matrix[valid], delta_slew[valid], rcond=None)
    coefficients = np.tile(overall, (len(driver), 1))
    for name in np.unique(driver[valid]):
        rows = valid & (driver == name)
        if rows.sum() < 30:
            continue
        solution, _, rank, _ = np.linalg.lstsq(matrix[rows], delta_slew[rows], rcond=None)
        if rank == 2:
            coefficients[driver == name] = solution
    return coefficients


# Comparison

def command_compare(arguments):
    progress(f"reading {arguments.estimate}")
    estimate_table = Table(arguments.estimate)
    progress(f"{len(estimate_table.names)} nets in the estimate")
    progress(f"reading {arguments.extract}")
    extract_table = Table(arguments.extract)
    progress(f"{len(extract_table.names)} nets in the extraction")
    names = join(estimate_table, extract_table, "estimate and extraction")
    platform_layers, platform_vias = read_platform(arguments.platform)

    kind = extract_table.kind
    routed_length = extract_table.total_length
    unit = extract_table.unit
    estimate = {"C": estimate_table.capacitance, "R": estimate_table.resistance, **estimate_table.slew}
    extract = {"C": extract_table.capacitance, "R": extract_table.resistance, **extract_table.slew}

    missing = ~(np.isfinite(estimate["C"]) & np.isfinite(extract["C"]))
    print(f"\n{int(missing.sum())} joined nets lack parasitics in one of the SPEFs and are left out of R and C")
    for corner in CORNERS:
        over_estimate = int(np.sum(estimate[corner] > SLEW_LIMIT_PS))
        over_extract = int(np.sum(extract[corner] > SLEW_LIMIT_PS))
        print(f"nets over {SLEW_LIMIT_PS:.0f} ps at {corner}: {over_estimate} estimated, {over_extract} extracted")

    comparison_tables("Before", kind, routed_length, unit, estimate, extract)
    worst_nets(names, estimate, extract, estimate_table, extract_table, arguments.worst)

    # Check that the layer model gives back the estimate
    fitted = [layer for layer in arguments.layers.split(",")]
    for layer in fitted:
        if layer not in estimate_table.layers:
            raise InputError(f"layer {layer} is not in the tables")
    lengths, fixed_r, fixed_c = layer_model(estimate_table, platform_layers, platform_vias, fitted, arguments.pin_via)
    platform_r = np.array([platform_layers[layer][0] for layer in fitted])
    platform_c = np.array([platform_layers[layer][1] for layer in fitted])
    model_c = fixed_c + lengths @ platform_c
    model_r = fixed_r + lengths @ platform_r
    usable = (estimate_table.total_length > 0) & np.isfinite(estimate["C"]) & np.isfinite(extract["C"]) \
        & np.isfinite(estimate["R"]) & np.isfinite(extract["R"])
    default_rule = estimate_table.rule == "-"
    print()
    for label, model, value in (("C", model_c, estimate["C"]), ("R", model_r, estimate["R"])):
        for rule_label, rule_mask in (("default rule", default_rule), ("non-default rule", ~default_rule)):
            stats = ratio_stats(model, value, usable & rule_mask)
            if stats:
                print(f"platform layer values times global-route lengths against the estimate's own {label}, "
                      f"{rule_label} nets: median {stats[0]:.3f}, p90 {stats[1]:.3f}")

    # Fit the layers over every default-rule net with a global route. Nets
    # on a non-default rule are left out, because the estimate scales their
    # resistance by the rule's width and their extracted capacitance follows
    # the rule's spacing.
    print(f"{int((usable & ~default_rule).sum())} nets on a non-default rule are left out of the fit")
    usable &= default_rule
    progress(f"fitting {', '.join(fitted)} over {int(usable.sum())} nets, weighted by length")
    if usable.sum() < 10 * len(fitted):
        raise InputError(f"only {int(usable.sum())} nets to fit {len(fitted)} layers")
    weight = estimate_table.total_length[usable]
    # Take the part of each estimate outside the fitted layers (vias, pin
    # stubs on M1) from the estimate itself, so that the fit changes the
    # layer values alone.
    own_c = estimate["C"] - lengths @ platform_c
    own_r = estimate["R"] - lengths @ platform_r
    fit_c = fit_layers(lengths[usable], extract["C"][usable] - own_c[usable], weight, platform_c, fitted, "capacitance")
    fit_r = fit_layers(lengths[usable], extract["R"][usable] - own_r[usable], weight, platform_r, fitted, "resistance")

    print()
    print("Fitted layer values (kOhm/um and fF/um, as the platform's setRC.tcl)")
    print(f"  {'layer':<6} {'platform r':>11} {'fitted r':>11} {'ratio':>6}  {'platform c':>11} {'fitted c':>11} {'ratio':>6}"
          f"  {'gr um':>10}")
    for index, layer in enumerate(fitted):
        print(f"  {layer:<6} {platform_r[index]:11.5e} {fit_r[index]:11.5e} {fit_r[index] / platform_r[index]:6.3f}  "
              f"{platform_c[index]:11.5e} {fit_c[index]:11.5e} {fit_c[index] / platform_c[index]:6.3f}"
              f"  {lengths[usable, index].sum():10.0f}")
    rc_lines = [f"set_layer_rc -layer {layer} -resistance {fit_r[index]:.5E} -capacitance {fit_c[index]:.5E}"
                for index, layer in enumerate(fitted)]
    print()
    for line in rc_lines:
        print(line)
    if arguments.fit_out:
        with open(arguments.fit_out, "w", encoding="utf-8") as stream:
            stream.write("# Layer values fitted by scripts/correlate.py\n")
            stream.write("\n".join(rc_lines) + "\n")
        progress(f"wrote {arguments.fit_out}")

    # Predict the estimate with the fitted values
    # Add the change of the layer values to each estimate. A net on a
    # non-default rule has its estimate scaled by the layer model's change
    # instead, which carries the rule's width through.
    with np.errstate(divide="ignore", invalid="ignore"):
        scaled_c = np.where(model_c > 0, estimate["C"] * (fixed_c + lengths @ fit_c) / model_c, estimate["C"])
        scaled_r = np.where(model_r > 0, estimate["R"] * (fixed_r + lengths @ fit_r) / model_r, estimate["R"])
    after = {"C": np.where(default_rule, estimate["C"] + lengths @ (fit_c - platform_c), scaled_c),
             "R": np.where(default_rule, estimate["R"] + lengths @ (fit_r - platform_r), scaled_r)}
    delta_c_extract = extract["C"] - estimate["C"]
    delta_rc_extract = extract["R"] * extract["C"] - estimate["R"] * estimate["C"]
    delta_c_after = after["C"] - estimate["C"]
    delta_rc_after = after["R"] * after["C"] - estimate["R"] * estimate["C"]
    print()
    for corner in CORNERS:
        coefficients = slew_model(estimate_table.driver, delta_c_extract, delta_rc_extract,
                                  extract[corner] - estimate[corner])
        model_extract = estimate[corner] + coefficients[:, 0] * delta_c_extract + coefficients[:, 1] * delta_rc_extract
        after[corner] = estimate[corner] + coefficients[:, 0] * delta_c_after + coefficients[:, 1] * delta_rc_after
        error = np.abs(model_extract - extract[corner])
        error = error[np.isfinite(error)]
        print(f"slew model at {corner} (per driver cell, slew change = a dC + b d(RC) of the net alone, without the "
              f"change of the slew at the driver's input), reproducing extraction from the estimate: "
              f"median error {np.median(error):.2f} ps, p99 {np.percentile(error, 99):.2f} ps")
        print(f"nets over {SLEW_LIMIT_PS:.0f} ps at {corner} with the fitted values (predicted): "
              f"{int(np.sum(after[corner] > SLEW_LIMIT_PS))}")
    comparison_tables("Predicted after the fit", kind, routed_length, unit, after, extract)

    # Compare an estimate made with the fitted values
    if arguments.after:
        progress(f"reading {arguments.after}")
        after_table = Table(arguments.after)
        extract_again = Table(arguments.extract)
        join(after_table, extract_again, "fitted estimate and extraction")
        measured = {"C": after_table.capacitance, "R": after_table.resistance, **after_table.slew}
        truth = {"C": extract_again.capacitance, "R": extract_again.resistance, **extract_again.slew}
        for corner in CORNERS:
            print(f"nets over {SLEW_LIMIT_PS:.0f} ps at {corner} in the fitted estimate: "
                  f"{int(np.sum(measured[corner] > SLEW_LIMIT_PS))}")
        comparison_tables("Estimated with the fitted values", extract_again.kind, extract_again.total_length,
                          extract_again.unit, measured, truth)
    progress("done")


def main():
    parser = argparse.ArgumentParser(description="Compare the global-route estimate with extraction.")
    commands = parser.add_subparsers(dest="command", required=True)
    totals = commands.add_parser("totals", help="print each net's total resistance and capacitance from a SPEF")
    totals.add_argument("spef")
    compare = commands.add_parser("compare", help="compare the tables of flow/correlate.tcl and fit the layers")
    compare.add_argument("estimate", help="table of the estimate mode")
    compare.add_argument("extract", help="table of the extract mode")
    compare.add_argument("--platform", required=True, help="the platform's setRC.tcl")
    compare.add_argument("--layers", default="M2,M3,M4,M5,M6,M7", help="layers to fit")
    compare.add_argument("--fit-out", help="file for the fitted set_layer_rc lines")
    compare.add_argument("--after", help="table of an estimate made with the fitted values")
    compare.add_argument("--pin-via", default="V1", help="via that the estimate adds at each pin")
    compare.add_argument("--worst", type=int, default=20, help="nets in the worst list")
    arguments = parser.parse_args()
    try:
        if arguments.command == "totals":
            command_totals(arguments)
        else:
            command_compare(arguments)
    except (InputError, OSError) as error:
        print(f"correlate: FAIL: {error}", file=sys.stderr, flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
