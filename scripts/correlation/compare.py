# Estimate against extraction along the worst routed paths (arguments as in run.sh)

import csv
import statistics
import sys

from timing_paths import data_pins, read_paths, stages

routed_paths = sorted(read_paths(sys.argv[1]), key=lambda entry: entry["slack"])
count = int(sys.argv[7]) if len(sys.argv) > 7 else 200
routed_paths = routed_paths[:count]
estimate_paths = read_paths(sys.argv[2])

def table(path):
    return {row["net"]: row for row in csv.DictReader(open(path), delimiter="\t")}

route_layers = table(sys.argv[3])
grt_layers = table(sys.argv[4])
routed_rc = table(sys.argv[5])
estimate_rc = table(sys.argv[6])
metals = [f"M{index}" for index in range(2, 8)]

# Pairs whose estimate follows the same pins
pairs = []
for routed, estimate in zip(routed_paths, estimate_paths):
    same = [pin["pin"] for pin in data_pins(routed)] == [pin["pin"] for pin in data_pins(estimate)]
    pairs.append((routed, estimate, same))
matched = [pair for pair in pairs if pair[2]]
print(f"paths {len(pairs)}, same pins in the estimate {len(matched)}")

# Slack and its parts
def parts(entry):
    return {"slack": entry["slack"], "launch": entry["launch_clock"],
            "data": entry["arrival"] - entry["launch_clock"], "capture": entry["capture_clock"],
            "crpr": entry["values"].get("clock reconvergence pessimism", 0.0),
            "setup": entry["values"].get("library setup time", 0.0)}

print("\nworst paths (estimate minus extraction, ps)")
print("| endpoint pin | extracted slack | estimated slack | data | launch clock | capture clock | skew |")
for routed, estimate, same in pairs[:10]:
    a, b = parts(routed), parts(estimate)
    skew = (b["capture"] - b["launch"]) - (a["capture"] - a["launch"])
    print(f"| {data_pins(routed)[-1]['pin']} | {a['slack']:.1f} | {b['slack']:.1f} | "
          f"{b['data'] - a['data']:+.1f} | {b['launch'] - a['launch']:+.1f} | "
          f"{b['capture'] - a['capture']:+.1f} | {skew:+.1f} |")
differences = [parts(estimate)["slack"] - parts(routed)["slack"] for routed, estimate, _ in matched]
data_differences = [parts(estimate)["data"] - parts(routed)["data"] for routed, estimate, _ in matched]
print(f"slack error over {len(matched)} paths: mean {statistics.mean(differences):+.1f}, "
      f"worst path {differences[0]:+.1f}, largest {max(differences, key=abs):+.1f} ps")
print(f"data arrival error: mean {statistics.mean(data_differences):+.1f}, "
      f"largest {max(data_differences, key=abs):+.1f} ps")
skews = [(parts(estimate)["capture"] - parts(estimate)["launch"])
         - (parts(routed)["capture"] - parts(routed)["launch"]) for routed, estimate, _ in matched]
print(f"clock skew error: mean {statistics.mean(skews):+.1f}, largest {max(skews, key=abs):+.1f} ps")
for limit in (10, 50, 200):
    part = differences[:limit]
    print(f"worst {limit}: slack error mean {statistics.mean(part):+.1f}, "
          f"mean magnitude {statistics.mean(abs(value) for value in part):.1f}, "
          f"largest {max(part, key=abs):+.1f} ps, within 10 ps {sum(abs(value) <= 10 for value in part)}")
print(f"slack error spread {statistics.stdev(differences):.1f} ps, "
      f"from {min(differences):+.1f} to {max(differences):+.1f} ps")

# Net stages: the driver's cell arc and the wire to the path's next pin
stage_rows = {}
for routed, estimate, _ in matched:
    estimated = {(stage["from"], stage["to"]): stage for stage in stages(estimate)}
    previous = None
    for stage in stages(routed):
        other = estimated[(stage["from"], stage["to"])]
        if stage["kind"] == "cell":
            previous = (stage, other)
            continue
        cell_routed = previous[0]["delay"] if previous else 0.0
        cell_estimate = previous[1]["delay"] if previous else 0.0
        key = (stage["from"], stage["to"])
        stage_rows[key] = {"net": stage["net"], "wire_routed": stage["delay"], "wire_estimate": other["delay"],
                           "cell_routed": cell_routed, "cell_estimate": cell_estimate,
                           "slew_routed": stage["slew"], "slew_estimate": other["slew"]}
        previous = None

def error(row):
    return (row["wire_estimate"] + row["cell_estimate"]) - (row["wire_routed"] + row["cell_routed"])

rows = list(stage_rows.values())
wire_errors = [row["wire_estimate"] - row["wire_routed"] for row in rows]
cell_errors = [row["cell_estimate"] - row["cell_routed"] for row in rows]
print(f"\n{len(rows)} distinct net stages on the paths")
print(f"wire delay error: mean {statistics.mean(wire_errors):+.2f}, largest {min(wire_errors):+.1f} ps")
print(f"driver cell delay error: mean {statistics.mean(cell_errors):+.2f}, largest {min(cell_errors):+.1f} ps")
stage_errors = [error(row) for row in rows]
print(f"stage (cell and wire) error: mean {statistics.mean(stage_errors):+.2f}, "
      f"mean magnitude {statistics.mean(abs(value) for value in stage_errors):.2f}, "
      f"largest {min(stage_errors):+.1f} and {max(stage_errors):+.1f} ps")

def layer_lengths(row, prefix):
    return [float(row[f"{prefix}_{name}"]) for name in metals] if row else [0.0] * len(metals)

def upper_share(lengths):
    total = sum(lengths)
    return (lengths[4] + lengths[5]) / total if total else 0.0

print("\nnets by stage error (ps, fF, ohm, um)")
print("| net | stage error | wire error | C est | C ext | R est | R ext | guide length | routed length | M6-M7 share |")
shown = set()
for row in sorted(rows, key=error):
    net = row["net"]
    if net in shown:
        continue
    shown.add(net)
    if len(shown) > 12:
        break
    guide = layer_lengths(grt_layers.get(net), "guide")
    routed = layer_lengths(route_layers.get(net), "route")
    est = estimate_rc.get(net, {})
    ext = routed_rc.get(net, {})
    print(f"| {net} | {error(row):+.1f} | {row['wire_estimate'] - row['wire_routed']:+.1f} | "
          f"{float(est.get('total_c', 0)):.1f} | {float(ext.get('total_c', 0)):.1f} | "
          f"{float(est.get('res', 0)):.0f} | {float(ext.get('res', 0)):.0f} | {sum(guide):.0f} | "
          f"{sum(routed):.0f} | {upper_share(routed):.0%} |")

# Totals over the path nets, by layer
nets = sorted({row["net"] for row in rows})
guide_total = [0.0] * len(metals)
routed_total = [0.0] * len(metals)
for net in nets:
    for index, value in enumerate(layer_lengths(grt_layers.get(net), "guide")):
        guide_total[index] += value
    for index, value in enumerate(layer_lengths(route_layers.get(net), "route")):
        routed_total[index] += value
print(f"\n{len(nets)} path nets, length by layer (um)")
print("| layer | guides | routed |")
for index, name in enumerate(metals):
    print(f"| {name} | {guide_total[index]:.0f} | {routed_total[index]:.0f} |")
c_est = sum(float(estimate_rc[net]["total_c"]) for net in nets if net in estimate_rc)
c_ext = sum(float(routed_rc[net]["total_c"]) for net in nets if net in routed_rc)
r_est = sum(float(estimate_rc[net]["res"]) for net in nets if net in estimate_rc)
r_ext = sum(float(routed_rc[net]["res"]) for net in nets if net in routed_rc)
print(f"path nets' wire C: estimate {c_est:.0f} fF, extraction {c_ext:.0f} fF ({c_est / c_ext - 1:+.1%})")
print(f"path nets' wire R: estimate {r_est / 1e3:.0f} kohm, extraction {r_ext / 1e3:.0f} kohm ({r_est / r_ext - 1:+.1%})")

# Stage error by the layer that carries most of the net
groups = {}
for row in rows:
    routed = layer_lengths(route_layers.get(row["net"]), "route")
    if sum(routed) < 20:
        key = "under 20 um"
    else:
        key = f"20 um or more, mostly {'M6-M7' if upper_share(routed) >= 0.5 else 'M2-M5'}"
    groups.setdefault(key, []).append(error(row))
print("\n| nets | count | mean stage error | sum over nets |")
for key, values in sorted(groups.items()):
    print(f"| {key} | {len(values)} | {statistics.mean(values):+.2f} | {sum(values):+.0f} |")
