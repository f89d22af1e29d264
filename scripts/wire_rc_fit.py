"""Fits the layer and via figures of the extraction and writes flow/scripts/wire_rc.tcl.

Run under OpenROAD's Python on a routed top and the SPEF extracted from it:
  openroad -python -exit scripts/wire_rc_fit.py 6_route.odb 6_route.spef flow/scripts/wire_rc.tcl
"""
import os
import sys

import numpy
import odb

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6"]
# a layer with less routed length than this keeps the platform's figures
MIN_FIT_LENGTH = 10000.0


def measure_wires(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    decoder = odb.dbWireDecoder()
    path_ops = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
    point_ops = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
    via_ops = (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA)
    nets = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial():
            continue
        length = {}
        count = {}
        layer = None
        previous = None
        decoder.begin(wire)
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in path_ops:
                layer = decoder.getLayer().getName()
                previous = None
            elif op in point_ops:
                x, y = decoder.getPoint()[:2]
                if previous is not None:
                    length[layer] = length.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
            elif op in via_ops:
                via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                cut = "V" + via.getBottomLayer().getName()[1:]
                count[cut] = count.get(cut, 0) + 1
                layer = decoder.getLayer().getName()
        nets[net.getName().replace("\\", "")] = {
            "clock": net.getSigType() == "CLOCK",
            "ndr": net.getNonDefaultRule() is not None,
            "length": {name: value / dbu for name, value in length.items()},
            "pins": len(net.getITerms()) + len(net.getBTerms()),
            "vias": count,
        }
    return nets


def read_spef(path):
    scale = {"PF": 1000.0, "FF": 1.0, "OHM": 0.001, "KOHM": 1.0}
    cap_unit = res_unit = None
    names = {}
    totals = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                if fields:
                    section = None
            if line.startswith("*C_UNIT"):
                cap_unit = float(line.split()[1]) * scale[line.split()[2]]
            elif line.startswith("*R_UNIT"):
                res_unit = float(line.split()[1]) * scale[line.split()[2]]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                if cap_unit is None or res_unit is None:
                    raise SystemExit("wire_rc_fit: no C_UNIT or R_UNIT ahead of the first net in " + path)
                _, name, total = line.split()
                net = names.get(name, name).replace("\\", "")
                totals[net] = [float(total) * cap_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "res" and line.strip():
                totals[net][1] += float(line.split()[3]) * res_unit
    if not totals:
        raise SystemExit("wire_rc_fit: no nets in " + path)
    return totals


def fit(rows, columns, values):
    matrix = numpy.array([[row.get(column, 0.0) for column in columns] for row in rows])
    target = numpy.array(values)
    used = matrix.sum(axis=0) > 0
    coefficients = numpy.zeros(len(columns))
    coefficients[used] = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)[0]
    predicted = matrix @ coefficients
    residual = target - predicted
    quality = {
        "nets": len(rows),
        "r2": 1 - (residual ** 2).sum() / ((target - target.mean()) ** 2).sum(),
        "total": predicted.sum() / target.sum(),
        "median": numpy.median(numpy.abs(residual) / numpy.maximum(target, 1e-12)),
    }
    return dict(zip(columns, coefficients)), quality


def main():
    database, spef_path, output = sys.argv[1:4]
    nets = measure_wires(database)
    totals = read_spef(spef_path)
    missing = [name for name in nets if name not in totals]
    if missing:
        raise SystemExit("wire_rc_fit: %d routed nets missing from the SPEF, first %s" % (len(missing), missing[0]))
    routed = [name for name, net in nets.items() if sum(net["length"].get(layer, 0) for layer in LAYERS) > 0]

    def rows(names):
        return [dict(nets[name]["length"], **nets[name]["vias"]) for name in names]

    signal = [name for name in routed if not nets[name]["clock"]]
    clock = [name for name in routed if nets[name]["clock"]]
    tree = [name for name in clock if nets[name]["ndr"]]

    # resistance of every net, wires and cuts
    resistance, resistance_fit = fit(rows(routed), LAYERS + VIAS, [totals[name][1] for name in routed])

    # capacitance per layer, for each kind of net
    signal_cap, signal_fit = fit(rows(signal), LAYERS, [totals[name][0] for name in signal])
    clock_cap, clock_fit = fit(rows(clock), LAYERS, [totals[name][0] for name in clock])
    tree_cap, tree_fit = fit(rows(tree), LAYERS, [totals[name][0] for name in tree])

    # placement figures: totals against routed length, with a term for each pin's access vias
    def wire_figures(names):
        placed = [{"length": sum(nets[name]["length"].get(layer, 0) for layer in LAYERS),
                   "pins": nets[name]["pins"]} for name in names]
        res, res_fit = fit(placed, ["length", "pins"], [totals[name][1] for name in names])
        cap, cap_fit = fit(placed, ["length", "pins"], [totals[name][0] for name in names])
        return res, cap, res_fit, cap_fit

    layer_length = {layer: sum(nets[name]["length"].get(layer, 0) for name in routed) for layer in LAYERS}
    signal_res, signal_c, signal_res_fit, signal_c_fit = wire_figures(signal)
    clock_res, clock_c, clock_res_fit, clock_c_fit = wire_figures(clock)
    with open(output, "w") as tcl:
        tcl.write("# generated by scripts/wire_rc_fit.py from %s and %s\n"
                  % (os.path.basename(database), os.path.basename(spef_path)))
        tcl.write("# units as in the platform's setRC.tcl, which is sourced ahead of this file\n\n")

        tcl.write("# layers\n")
        for layer in LAYERS:
            if layer_length[layer] < MIN_FIT_LENGTH:
                tcl.write("# %s carries %.0f um, too little for a fit, so the platform's figures stay\n"
                          % (layer, layer_length[layer]))
                continue
            tcl.write("# %s: %.0f um routed; the capacitance is that of signal nets (clock nets %.3f fF/um)\n"
                      % (layer, layer_length[layer], clock_cap[layer]))
            tcl.write("set_layer_rc -layer %s -resistance %.5E -capacitance %.5E\n"
                      % (layer, resistance[layer], signal_cap[layer]))

        tcl.write("\n# cuts, fitted together with the layers' resistance\n")
        for via in VIAS:
            if resistance[via] > 0:
                tcl.write("set_layer_rc -via %s -resistance %.3E\n" % (via, resistance[via]))

        tcl.write("\n# placement estimates, per routed length, with the pins' access vias (%.0f ohm a signal pin,\n"
                  "# %.0f ohm a clock pin) left out because the estimate adds vias of its own\n"
                  % (1000 * signal_res["pins"], 1000 * clock_res["pins"]))
        tcl.write("set_wire_rc -clock -resistance %.5E -capacitance %.5E\n" % (clock_res["length"], clock_c["length"]))
        tcl.write("# The platform's signal figure stays. The fit (%.5E kohm/um, %.5E fF/um) follows the long\n"
                  "# M4 and M6 wires, and the worst paths, which run on M2 and M3, came out optimistic with it.\n"
                  % (signal_res["length"], signal_c["length"]))

    for label, quality in (("resistance", resistance_fit), ("signal capacitance", signal_fit),
                           ("clock capacitance", clock_fit), ("clock tree capacitance", tree_fit),
                           ("signal placement R", signal_res_fit), ("signal placement C", signal_c_fit),
                           ("clock placement R", clock_res_fit), ("clock placement C", clock_c_fit)):
        print("wire_rc_fit: %-22s %6d nets  r2 %.4f  fitted/extracted %.3f  median error %.1f%%"
              % (label, quality["nets"], quality["r2"], quality["total"], 100 * quality["median"]))
    for name, figures in (("resistance", resistance), ("signal cap", signal_cap), ("clock cap", clock_cap), ("tree cap", tree_cap)):
        print("wire_rc_fit: %-12s " % name + " ".join("%s %.4g" % item for item in figures.items()))


main()
