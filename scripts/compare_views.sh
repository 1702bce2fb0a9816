#!/bin/bash
# Hand-off views against the final database

set -u
set -o pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 VIEWS_FOLDER FINAL_DB"
  exit 2
fi
views=$1
database=$2
repo=$(cd "$(dirname "$0")/.." && pwd)
work=${COMPARE_WORK:-$views/work/compare}
corners=${COMPARE_CORNERS:-SS TT FF}
python=${PYTHON_EXE:-python3}
design=reedmace_xbar

# Allow 5 ps between a Liberty value and the database
# The clock-to-output tables are rebuilt from the output driver's own table at
# lumped loads, while the database drives the routed net through its SPEF,
# and the load of the functional constraints falls between two table points.
# A view of the wrong corner or of another clock tree is off by tens of
# picoseconds.
tolerance=5

# Pick ports of each interface
ports=${COMPARE_PORTS:-"lnk3_flit[127] lnk0_credit[3] vault15_flit[127] vault0_credit \
s_axi_wdata[0] s_axi_rdata[0] ctl_phase"}

fail() {
  echo "compare_views: FAIL $*"
  exit 1
}

# Check the inputs
[ -f "$database" ] || fail "missing database $database"
files=("$views/$design.lef")
for corner in $corners; do
  files+=("$views/${design}_${corner,,}.lib" "$views/$design.$corner.spef")
done
for file in "${files[@]}"; do
  [ -s "$file" ] || fail "missing view $file"
done
mkdir -p "$work"
rm -f "$work"/*.txt "$work"/reasons
echo "compare_views: views in $views, database $database, corners $corners"

# Collect the database pins
echo "compare_views: reading the pins of the database"
cat > "$work/pins.tcl" << 'EOF'
read_db $::env(COMPARE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(COMPARE_OUT) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [list pin [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
}
close $out
EOF
COMPARE_DB=$database COMPARE_OUT=$work/db_pins.txt \
  openroad -no_init -exit -threads 1 "$work/pins.tcl" > "$work/pins.log" 2>&1 \
  || fail "database pins not read, see $work/pins.log"

# Compare the LEF pins
"$python" - "$views/$design.lef" "$work/db_pins.txt" "$work/reasons" << 'EOF'
import re
import sys
from collections import Counter, defaultdict

lef_path, db_path, reasons_path = sys.argv[1:]
reasons = []

# Read the LEF pins
lef = defaultdict(set)
obstructions = defaultdict(list)
size = None
pin = layer = None
section = ""
for line in open(lef_path):
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif words[0] == "PIN":
        pin = words[1]
        section = "pin"
        lef[pin]
    elif words[0] == "OBS":
        section = "obstruction"
    elif words[0] == "END" and len(words) == 2 and words[1] == pin:
        pin = layer = None
        section = ""
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT" and section == "pin":
        lef[pin].add((layer,) + tuple(round(float(value), 3) for value in words[1:5]))
    elif words[0] == "RECT" and section == "obstruction":
        obstructions[layer].append(tuple(float(value) for value in words[1:5]))
if size is None or not lef:
    reasons.append("LEF not parsed")

# Read the database pins
db = defaultdict(set)
kind = {}
for line in open(db_path):
    words = line.split()
    if words[0] == "die":
        die = tuple(float(value) for value in words[1:])
    else:
        name = words[1].strip("{}")
        kind[name] = words[2]
        db[name].add((words[3],) + tuple(round(float(value), 3) for value in words[4:8]))

def side(shape):
    layer, x0, y0, x1, y1 = shape
    if x0 <= die[0] + 0.001:
        return "west"
    if x1 >= die[2] - 0.001:
        return "east"
    if y0 <= die[1] + 0.001:
        return "south"
    if y1 >= die[3] - 0.001:
        return "north"
    return "inside"

def placement(pins, names):
    return Counter((side(shape), shape[0]) for name in names for shape in pins.get(name, ()))

# Count the pins
signals = sorted(name for name in db if kind[name] not in ("POWER", "GROUND"))
supplies = sorted(name for name in db if kind[name] in ("POWER", "GROUND"))
print(f"compare_views: LEF pins {len(lef)}, database terminals {len(db)} "
      f"({len(signals)} signal, {len(supplies)} supply)")
if len(lef) != len(db):
    reasons.append(f"pin count {len(lef)} in LEF against {len(db)} in database")
missing = sorted(set(db) - set(lef))
extra = sorted(set(lef) - set(db))
if missing:
    print(f"compare_views: not in LEF: {' '.join(missing[:10])}")
if extra:
    print(f"compare_views: not in database: {' '.join(extra[:10])}")
width = die[2] - die[0]
height = die[3] - die[1]
if size and (abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001):
    reasons.append(f"LEF size {size[0]} x {size[1]} against die {width:.3f} x {height:.3f}")

# Report the obstruction extent
metals = sorted(name for name in obstructions if re.match(r"^M\d+$", name))
if metals and size:
    extent = [min(box[0] for name in metals for box in obstructions[name]),
              min(box[1] for name in metals for box in obstructions[name]),
              max(box[2] for name in metals for box in obstructions[name]),
              max(box[3] for name in metals for box in obstructions[name])]
    print(f"compare_views: obstructions on {' '.join(metals)} span {extent[0]:g} to {extent[2]:g} by "
          f"{extent[1]:g} to {extent[3]:g} um of the {size[0]:g} x {size[1]:g} um outline")

# Compare the sides and layers
print("compare_views: signal pins per side and layer")
print(f"  {'side':8} {'layer':6} {'LEF':>6} {'database':>9}")
lef_sides = placement(lef, signals)
db_sides = placement(db, signals)
for key in sorted(set(lef_sides) | set(db_sides)):
    print(f"  {key[0]:8} {key[1]:6} {lef_sides[key]:6} {db_sides[key]:9}")
    if lef_sides[key] != db_sides[key]:
        reasons.append(f"{key[0]} {key[1]} pins {lef_sides[key]} in LEF against {db_sides[key]} in database")
supply_lef = sum(len(lef.get(name, ())) for name in supplies)
supply_db = sum(len(db[name]) for name in supplies)
print(f"compare_views: supply shapes {supply_lef} in LEF, {supply_db} in database")

# Compare every pin shape
moved = [name for name in signals if name in lef and lef[name] != db[name]]
print(f"compare_views: signal pins whose shape differs {len(moved)}")
if moved:
    print(f"compare_views: moved: {' '.join(moved[:10])}")
    reasons.append(f"{len(moved)} pins moved")

# Check the pin groups against the floorplan
groups = [(f"link {link}", rf"^(clk_lnk{link}|rst_lnk{link}_n|lnk{link}_.*)$", "south", {"M5"}, 137)
          for link in range(4)]
groups += [(f"vault {vault}", rf"^vault{vault}_.*$", "north", {"M5", "M7"}, 132) for vault in range(16)]
groups += [("core clock and scan", r"^(clk_core|rst_core_n|scan_.*)$", "west", {"M4"}, 37),
           ("control", r"^(rst_ctl_n|ctl_phase|s_axi_.*)$", "west", {"M4"}, None)]
print("compare_views: pin groups against the floorplan")
print(f"  {'group':20} {'pins':>5} {'expected':16} LEF")
grouped = set()
for label, pattern, edge, layers, count in groups:
    names = [name for name in signals if re.match(pattern, name)]
    grouped.update(names)
    found = placement(lef, names)
    where = " ".join(f"{key[0]} {key[1]} {number}" for key, number in sorted(found.items()))
    print(f"  {label:20} {len(names):5} {edge + ' ' + ' '.join(sorted(layers)):16} {where}")
    if count is not None and len(names) != count:
        reasons.append(f"{label} has {len(names)} pins, not {count}")
    wrong = [key for key in found if key[0] != edge or key[1] not in layers]
    if wrong or any(name not in lef for name in names):
        reasons.append(f"{label} pins off {edge} {'/'.join(sorted(layers))}")
    if layers == {"M5", "M7"} and all(name in lef for name in names):
        ordered = sorted(names, key=lambda name: min(shape[1] for shape in lef[name]))
        sequence = [min(lef[name])[0] for name in ordered]
        if sequence != ["M5", "M7"] * (len(names) // 2) + ["M5"] * (len(names) % 2):
            reasons.append(f"{label} layers do not alternate from M5")
stray = sorted(set(signals) - grouped)
if stray:
    reasons.append(f"pins outside the pin map: {' '.join(stray[:5])}")

with open(reasons_path, "a") as out:
    for reason in reasons:
        print(f"compare_views: mismatch: {reason}")
        out.write(reason + "\n")
EOF
[ $? -eq 0 ] || echo "LEF comparison not run" >> "$work/reasons"

# Time the database at each corner
# The Liberty views leave out the input drivers and write_timing_model sets
# the derates aside, so the database is timed both ways: without derates for
# the comparison, and with them for reference.
cat > "$work/timing.tcl" << 'EOF'
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(COMPARE_CORNER)
set work $::env(COMPARE_WORK)

# Read the corner's Liberty as the views do
suppress_message STA 1212
suppress_message STA 1010
set families {}
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_nldm_*.lib*]] {
  if {![regexp "asap7sc7p5t_(\\w+)_(L|R|SL)VT_${corner}_nldm_" [file tail $lib] -> family flavour]} {
    continue
  }
  if {[dict exists $families $family$flavour]} {
    continue
  }
  dict set families $family$flavour $lib
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(COMPARE_DB)
read_spef $::env(COMPARE_SPEF)

# Load the functional constraints without input drivers
# The output load stays, because the Liberty tables are read at that load.
set constraints [open constraints/func.sdc]
set filtered [open $work/func_$corner.sdc w]
foreach line [split [read $constraints] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $filtered $line
  }
}
close $constraints
close $filtered
set ::clock_tree_built 1
read_sdc $work/func_$corner.sdc
puts "compare_views: $corner timed with [dict size $families] Liberty files"

# Measure each port as write_timing_model does
# An input window is the data delay from the port less the capture clock
# delay plus the check, the worst over the endpoints of each clock. An output
# is the arrival at the port from the clock edge at 0.
proc measure {port condition out} {
  set direction [get_property [get_ports $port] direction]
  foreach rf {rise fall} {
    if {$direction eq "output"} {
      set worst {}
      foreach end [find_timing_paths -${rf}_to [get_ports $port] -path_delay max \
                     -group_path_count 20 -endpoint_path_count 20] {
        set clock [get_name [get_property $end startpoint_clock]]
        set value [expr {[$end data_arrival_time] * 1e12}]
        if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
          dict set worst $clock $value
        }
      }
      dict for {clock value} $worst {
        puts $out [format "%s output %s %s %s %.3f" $condition $port $rf $clock $value]
      }
      continue
    }
    foreach side {max min} check {setup hold} {
      set worst {}
      foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side \
                     -group_path_count 200 -endpoint_path_count 1] {
        if {![$end is_check]} continue
        set clock [get_name [$end target_clk]]
        set start [expr {[get_property [lindex [get_property $end points] 0] arrival] * 1e-12}]
        set data [expr {[$end data_arrival_time] - $start}]
        if {$side eq "max"} {
          set value [expr {($data - [$end target_clk_delay] + [$end margin]) * 1e12}]
        } else {
          set value [expr {([$end target_clk_delay] - $data + [$end margin]) * 1e12}]
        }
        if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
          dict set worst $clock $value
        }
      }
      dict for {clock value} $worst {
        puts $out [format "%s %s %s %s %s %.3f" $condition $check $port $rf $clock $value]
      }
    }
  }
}

set out [open $work/db_timing_$corner.txt w]
foreach port $::env(COMPARE_PORTS) {
  measure $port derated $out
}
unset_timing_derate
foreach port $::env(COMPARE_PORTS) {
  measure $port database $out
}
close $out
puts "compare_views: $corner wrote $work/db_timing_$corner.txt"
EOF

for corner in $corners; do
  echo "compare_views: timing the database at $corner"
  (cd "$repo" && COMPARE_CORNER=$corner COMPARE_DB=$(realpath "$database") \
    COMPARE_SPEF=$(realpath "$views/$design.$corner.spef") COMPARE_WORK=$(realpath "$work") \
    COMPARE_PORTS="$ports" openroad -no_init -exit -threads 3 "$(realpath "$work")/timing.tcl" \
    > "$work/timing_$corner.log" 2>&1)
  if [ $? -ne 0 ] || [ ! -s "$work/db_timing_$corner.txt" ]; then
    echo "database timing at $corner failed, see $work/timing_$corner.log" >> "$work/reasons"
  fi
done

# Compare the Liberty arcs
load=$(awk '$1 == "set_load" {print $2}' "$repo/constraints/func.sdc")
"$python" - "$views" "$work" "$tolerance" "${load:-0}" "$corners" "$ports" << 'EOF'
import os
import re
import sys

views, work, tolerance, load, corners, ports = sys.argv[1:]
tolerance = float(tolerance)
load = float(load)
reasons = []

# clk_ctl is made on the block from clk_core, so its arcs can only refer to
# the clk_core pin.
clock_pins = {"clk_ctl": "clk_core"}

def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]

def pin_blocks(path, wanted):
    blocks = {}
    lines = open(path).read().split("\n")
    index = 0
    while index < len(lines):
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', lines[index])
        if match and match.group(1) in wanted:
            depth = 0
            body = []
            while index < len(lines):
                depth += lines[index].count("{") - lines[index].count("}")
                body.append(lines[index])
                index += 1
                if depth == 0:
                    break
            blocks[match.group(1)] = "\n".join(body)
        else:
            index += 1
    return blocks

def arcs(block):
    found = {}
    for part in block.split("timing()")[1:]:
        pin = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', part)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", part)
        if not pin or not kind:
            raise ValueError("timing group without related_pin or timing_type")
        for table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            match = re.search(table + r"\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", part, re.S)
            if not match:
                continue
            body = match.group(2)
            values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
            index = re.search(r"index_1\s*\((.*?)\)\s*;", body, re.S)
            if index:
                axis = numbers(index.group(1))
                if len(axis) != len(values):
                    raise ValueError(f"{table} has {len(values)} values on {len(axis)} points")
                values = interpolate(axis, values, load)
            elif len(values) != 1:
                raise ValueError(f"{table} is neither scalar nor indexed")
            else:
                values = values[0]
            rf = "rise" if "rise" in table else "fall"
            found[(kind.group(1), pin.group(1), rf)] = values
    return found

def interpolate(axis, values, x):
    for low in range(len(axis) - 1):
        if x <= axis[low + 1] or low == len(axis) - 2:
            share = (x - axis[low]) / (axis[low + 1] - axis[low])
            return values[low] + share * (values[low + 1] - values[low])

kinds = {"setup": "setup_rising", "hold": "hold_rising", "output": "rising_edge"}
wanted = set(ports.split())
rows = []
for corner in corners.split():
    lib_path = os.path.join(views, f"reedmace_xbar_{corner.lower()}.lib")
    timing_path = os.path.join(work, f"db_timing_{corner}.txt")
    if not os.path.exists(timing_path):
        continue
    try:
        blocks = pin_blocks(lib_path, wanted)
        model = {port: arcs(block) for port, block in blocks.items()}
    except (ValueError, AttributeError) as error:
        reasons.append(f"{corner} Liberty not parsed ({error})")
        continue
    for port in sorted(wanted - set(blocks)):
        reasons.append(f"{corner} Liberty has no pin {port}")
    timed = {}
    for line in open(timing_path):
        condition, check, port, rf, clock, value = line.split()
        timed[(condition, check, port, rf, clock_pins.get(clock, clock))] = float(value)
    for (condition, check, port, rf, pin), value in sorted(timed.items()):
        if condition != "database":
            continue
        derated = timed.get(("derated", check, port, rf, pin))
        liberty = model.get(port, {}).get((kinds[check], pin, rf))
        rows.append((corner, port, check, rf, pin, liberty, value, derated))
    for port in sorted(wanted & set(blocks)):
        if not any(key[2] == port for key in timed):
            reasons.append(f"{corner} {port} not timed on the database")

order = {"setup": 0, "hold": 1, "output": 2}
port_order = ports.split()
corner_order = corners.split()
rows.sort(key=lambda row: (corner_order.index(row[0]), port_order.index(row[1]), order[row[2]], row[3]))
print(f"compare_views: Liberty against the database in ps (outputs at {load:g} fF, tolerance {tolerance:g} ps)")
print(f"  {'corner':6} {'port':18} {'check':6} {'edge':4} {'clock':9} {'Liberty':>8} {'database':>9} {'diff':>6} {'derated':>8}")
for corner, port, check, rf, pin, liberty, value, derated in rows:
    shown = "none" if liberty is None else f"{liberty:.1f}"
    difference = "" if liberty is None else f"{liberty - value:.1f}"
    reference = "" if derated is None else f"{derated:.1f}"
    print(f"  {corner:6} {port:18} {check:6} {rf:4} {pin:9} {shown:>8} {value:9.1f} {difference:>6} {reference:>8}")
    if liberty is None:
        reasons.append(f"{corner} {port} has no {check} {rf} arc to {pin}")
    elif abs(liberty - value) > tolerance:
        reasons.append(f"{corner} {port} {check} {rf} {liberty:.1f} ps against {value:.1f} ps")

with open(os.path.join(work, "reasons"), "a") as out:
    for reason in reasons:
        print(f"compare_views: mismatch: {reason}")
        out.write(reason + "\n")
EOF
[ $? -eq 0 ] || echo "Liberty comparison not run" >> "$work/reasons"

# Give the verdict
if [ -s "$work/reasons" ]; then
  count=$(wc -l < "$work/reasons")
  more=""
  [ "$count" -gt 1 ] && more=" (and $((count - 1)) more)"
  echo "compare_views: FAIL $(head -1 "$work/reasons")$more"
  exit 1
fi
echo "compare_views: PASS"
