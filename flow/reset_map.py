#!/usr/bin/env python3
"""Map the register reset mend onto spare cells of a routed netlist of A1 or the derivative."""
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from a1_map import Netlist, find_function, nearest_spares, read_arguments, read_def, read_functions, read_netlist  # noqa: E402

# The reset branch of CONTROL loads 1 at every register reset in the start
# netlist. The mend keeps the old D outside a register reset and, inside one,
# loads 1 only while the register domain sees the core in reset:
#   D = old D AND NOT (register reset AND NOT core reset AND NOT FWD_OFF)
# which three spare gates give as AND2(old, NAND2(register reset, NOR2(core
# reset, FWD_OFF))). Each gate names its inputs: "old" is the endpoint's old
# net, "cut:NAME" a net of the start netlist, "gate:NAME" another gate's output.
ENDPOINT = "u_apb.control_fwd_off"
GATES = [
    {"name": "awake", "kind": "NOR2", "inputs": {"A": "cut:core_reset", "B": "cut:forward_off"},
     "function": "neither the core in reset nor FWD_OFF set"},
    {"name": "keep_n", "kind": "NAND2", "inputs": {"A": "cut:register_reset", "B": "gate:awake"},
     "function": "low where a register reset alone would set a clear FWD_OFF"},
    {"name": "d", "kind": "AND2", "inputs": {"A": "old", "B": "gate:keep_n"},
     "function": "the endpoint's new D"},
]


def main():
    arguments = read_arguments()

    cells = read_netlist(arguments.netlist)
    netlist = Netlist(cells, read_functions(arguments.liberty))
    places, units = read_def(arguments.def_file)

    # cuts of the start netlist: the flops hold true values, so QN is the complement
    flop = netlist.flop(ENDPOINT)
    cuts = {
        "register_reset": cells[netlist.flop("u_apb.u_apb_reset_sync.stage_last")]["pins"]["QN"],
        "core_reset": cells[netlist.flop("u_apb.u_apb_core_reset_sync.stage_last")]["pins"]["QN"],
    }
    control_n = cells[flop]["pins"]["QN"]
    candidates = find_function(netlist, [control_n], [True, False], places[flop], places, depth=2)
    if not candidates:
        raise SystemExit(f"reset_map: no net of the start netlist holds FWD_OFF itself near {flop}")
    cuts["forward_off"] = candidates[0]

    # the cuts' functions, proved on the netlist
    if netlist.value(cuts["forward_off"], {control_n: False}) is not True or \
            netlist.value(cuts["forward_off"], {control_n: True}) is not False:
        raise SystemExit("reset_map: the FWD_OFF cut is not the complement of the register's QN")

    old = cells[flop]["pins"]["D"]
    here = places[flop]
    taken = set()
    touched = {old}
    outputs = {}
    lines = [f"# {ENDPOINT}: D = old D AND NOT (register reset AND NOT core reset AND NOT FWD_OFF)"]
    report = {"endpoint": flop, "old_net": old, "cuts": cuts, "forward_off_candidates": candidates[:5], "gates": []}
    for gate in GATES:
        spares = nearest_spares(cells, places, gate["kind"], here, taken)
        if not spares:
            raise SystemExit(f"reset_map: no unused spare {gate['kind']} for {gate['name']}")
        distance, spare = spares[0]
        taken.add(spare)
        net = f"reset_{gate['name']}"
        outputs[gate["name"]] = net
        lines.append(f"a1_new_net {{{net}}}")
        lines.append(f"a1_connect {{{spare}}} Y {{{net}}}")
        sources = {}
        for pin, source in gate["inputs"].items():
            kind, _, name = source.partition(":")
            sources[pin] = old if kind == "old" else cuts[name] if kind == "cut" else outputs[name]
            lines.append(f"a1_connect {{{spare}}} {pin} {{{sources[pin]}}}")
        # the spare's tie net loses loads, so it is routed again too
        touched.add(cells[spare]["pins"][next(iter(gate["inputs"]))])
        touched.add(net)
        touched.update(sources.values())
        report["gates"].append({"name": gate["name"], "spare": spare, "master": cells[spare]["master"],
                                "spare_um": [places[spare][0] / units, places[spare][1] / units],
                                "distance_um": distance / units, "inputs": sources, "output": net,
                                "function": gate["function"]})

    # the endpoint's D moves to the last gate's output
    lines.append(f"a1_connect {{{flop}}} D {{{outputs['d']}}}")

    with open(arguments.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")
        stream.write("set a1_touched {" + " ".join("{" + net + "}" for net in sorted(touched)) + "}\n")
    report["touched_nets"] = sorted(touched)
    report["endpoint_um"] = [here[0] / units, here[1] / units]
    with open(arguments.report, "w") as stream:
        json.dump(report, stream, indent=2)
        stream.write("\n")
    for entry in report["gates"]:
        print(f"{entry['name']}: {entry['spare']} ({entry['master']}) at {entry['spare_um'][0]:.3f}, "
              f"{entry['spare_um'][1]:.3f} um, {entry['distance_um']:.1f} um from {flop}")
    print(f"cuts: {cuts}")
    print(f"nets touched: {len(touched)}")


if __name__ == "__main__":
    main()
