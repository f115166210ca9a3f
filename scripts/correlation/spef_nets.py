# Total capacitance (ground and coupling) and total resistance of every net in a SPEF file

import csv
import sys

UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}

def plain(name):
    return name.replace("\\", "")

def read_spef(path):
    names = {}
    nets = {}
    cap_scale = res_scale = 1.0
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                cap_scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*R_UNIT":
                res_scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*PORTS":
                section = None
            elif key == "*D_NET":
                name = plain(names.get(fields[1], fields[1]))
                net = {"total_c": float(fields[2]) * cap_scale, "ground_c": 0.0, "coupling_c": 0.0,
                       "res": 0.0, "resistors": 0}
                nets[name] = net
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                section = net = None
            elif section == "names" and key.startswith("*"):
                names[key] = fields[1]
            elif section == "*CAP":
                if len(fields) == 3:
                    net["ground_c"] += float(fields[2]) * cap_scale
                else:
                    net["coupling_c"] += float(fields[3]) * cap_scale
            elif section == "*RES":
                net["res"] += float(fields[3]) * res_scale
                net["resistors"] += 1
    # The estimate's D_NET total includes pin capacitance, so the wire total is summed here.
    for net in nets.values():
        net["total_c"] = net["ground_c"] + net["coupling_c"]
    return nets

if __name__ == "__main__":
    nets = read_spef(sys.argv[1])
    with open(sys.argv[2], "w", newline="") as output:
        writer = csv.writer(output, delimiter="\t")
        writer.writerow(["net", "total_c", "ground_c", "coupling_c", "res", "resistors"])
        for name, net in nets.items():
            writer.writerow([name, f"{net['total_c']:.5f}", f"{net['ground_c']:.5f}",
                             f"{net['coupling_c']:.5f}", f"{net['res']:.3f}", net["resistors"]])
