# floorplan and supply grid pictures of the routed block
# QT_QPA_PLATFORM=offscreen klayout -z [-rd def_file=IN.def] [-rd floorplan=OUT.png] [-rd grid=OUT.png] -r flow/pictures.py
import collections
import os
import re
import sys

import pya

def_file = globals().get("def_file") or "build/ical_top/final/ical_top.def"
floorplan_png = globals().get("floorplan") or "runs/floorplan.png"
grid_png = globals().get("grid") or "runs/grid.png"
picture_width = int(globals().get("width") or 3000)

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
lef_files = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(sram, "lef", name + ".lef")
    for name in ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist")]


def fail(text):
    print("ERROR: " + text)
    sys.exit(1)


for path in lef_files + [def_file]:
    if not os.path.isfile(path):
        fail(f"no file {path}")

# cell sizes, and the decap regions as the flow draws them
sys.path.insert(0, "scripts")
import switched_capacitance  # noqa: E402

sizes = switched_capacitance.lef_sizes(lef_files)

# DEF sections
text = open(def_file).read()


def section(name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not found:
        fail(f"no {name} in {def_file}")
    return found.group(1)


units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
die_width, die_height = die[2] - die[0], die[3] - die[1]

# placed cells, in um; fill, decap and antenna cells are left out
cells = {}
decaps = {}
skipped = re.compile(r"sg13g2_(fill|decap|antenna)")
placement = re.compile(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
for name, master, x, y, orient in placement.findall(section("COMPONENTS")):
    if master.startswith("sg13g2_decap"):
        decaps[name] = (master, int(x) / units, int(y) / units)
    if skipped.match(master):
        continue
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = int(x) / units, int(y) / units
    cells[name.replace("\\", "")] = (master, (x0, y0, x0 + width, y0 + height))
macros = {name: box for name, (master, box) in cells.items() if master.startswith("RM_IHP")}
if len(macros) != 12:
    fail(f"{len(macros)} SRAMs in {def_file}, not 12")

# decap regions and spare clusters
region_cells = {name: (master, box[0], box[1]) for name, (master, box) in cells.items()}
region_limits = switched_capacitance.bands(region_cells, sizes)
decap_ff = switched_capacitance.oxide_capacitance()
region_boxes = switched_capacitance.trunk_boxes(region_cells, sizes)
decap_regions = collections.defaultdict(list)
for name, (master, x0, y0) in decaps.items():
    width, height = sizes[master]
    region = switched_capacitance.region_of(name, x0 + width / 2, y0 + height / 2, region_limits, region_boxes)
    decap_regions[region].append((master, (x0, y0, x0 + width, y0 + height)))
spare_clusters = collections.defaultdict(list)
for name, (master, box) in cells.items():
    found = re.match(r"spare_(\d+)_", name)
    if found:
        spare_clusters[int(found.group(1))].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
print(f"pictures: {len(decaps)} decap cells, {len(spare_clusters)} spare clusters")

# nets as lists of (instance, pin), routes left out
nets = {}
name = None
for line in section("NETS").split("\n"):
    head = re.match(r"\s*- (\S+)(.*)", line)
    if head:
        name = head.group(1).replace("\\", "")
        nets[name] = []
        line = head.group(2)
    elif name is None or line.lstrip().startswith(("+", "NEW")):
        name = None
        continue
    if "+" in line:
        line = line[:line.index("+")]
        nets[name].extend(re.findall(r"\( (\S+) (\S+) \)", line))
        name = None
    else:
        nets[name].extend(re.findall(r"\( (\S+) (\S+) \)", line))
for pins in nets.values():
    pins[:] = [(instance.replace("\\", ""), pin) for instance, pin in pins]
port_buffer = [instance for instance, pin in nets.get("adc_rst_n", []) if instance != "PIN"]
closing_loads = {}
for pins in nets.values():
    driver = [instance for instance, pin in pins if pin == "X" and (instance in port_buffer or instance.startswith("closing_repeater"))]
    if driver:
        closing_loads[driver[0]] = [instance for instance, pin in pins if instance != driver[0]]

# units
groups = [
    ("lane_0", "lane 0 (u_lane_0)", 0x08519c),
    ("lane_1", "lane 1 (u_lane_1)", 0x3182bd),
    ("lane_2", "lane 2 (u_lane_2)", 0x6baed6),
    ("lane_3", "lane 3 (u_lane_3)", 0x9ecae1),
    ("estimator", "estimator (u_estimator)", 0x7570b3),
    ("snapshot", "snapshot (u_snapshot)", 0x1b9e77),
    ("slice_0", "table slice 0 (u_table.u_slice_0)", 0x8c2d04),
    ("slice_1", "table slice 1 (u_table.u_slice_1)", 0xd94801),
    ("slice_2", "table slice 2 (u_table.u_slice_2)", 0xfd8d3c),
    ("slice_3", "table slice 3 (u_table.u_slice_3)", 0xfdd0a2),
    ("table", "table arbiter, interpolator", 0xe7298a),
    ("link", "link, packet, registers", 0xd4b000),
    ("other", "resets, top level, unassigned", 0xbdbdbd),
]
unit_of_prefix = {"u_estimator": "estimator", "u_snapshot": "snapshot", "u_table": "table", "u_interp": "table",
                  "u_link": "link", "u_packet": "link", "u_regs": "link"}
trunk = re.compile(r"clock_\w+_buffer_\d+(_\d+)?$")


def unit(name):
    found = re.match(r"u_lane_(\d)\.", name) or re.match(r"u_table\.u_slice_(\d)\.", name)
    if found:
        return ("lane_" if name.startswith("u_lane") else "slice_") + found.group(1)
    if "." in name:
        return unit_of_prefix.get(name.split(".")[0], "other")
    return None


labels = {}
for name in cells:
    if trunk.match(name):
        continue
    label = unit(name)
    if label is None and re.match(r"[a-z]\w*_q(\[\d+\])?\$", name):
        label = "other"
    if label:
        labels[name] = label

# unnamed cells take the unit that most of their neighbours belong to; nets of many
# pins (clocks, resets, scan enable) would spread one unit across the die, so they are left out
neighbours = collections.defaultdict(list)
net_label = {}
for name, pins in nets.items():
    members = [instance for instance, pin in pins if instance in cells and not trunk.match(instance)]
    if 2 <= len(members) <= 40:
        for instance in members:
            neighbours[instance].append(name)
        label = unit(name)
        if label and label != "other":
            net_label[name] = label
        nets[name] = members
    else:
        nets[name] = []
pending = {name for name in neighbours if name not in labels}
rounds = 0
while pending:
    rounds += 1
    found = {}
    for name in pending:
        votes = collections.Counter()
        for net in neighbours[name]:
            if net in net_label:
                votes[net_label[net]] += 1
            for other in nets[net]:
                if other in labels:
                    votes[labels[other]] += 1
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    labels.update(found)
    pending -= set(found)
placed = [name for name, (master, box) in cells.items() if not master.startswith("RM_IHP") and not trunk.match(name)]
counts = collections.Counter(labels.get(name, "other") for name in placed)
unassigned = sum(1 for name in placed if name not in labels)
print(f"pictures: {len(placed)} cells besides the trunk, {len(placed) - unassigned} assigned to units in {rounds} rounds, "
      f"{unassigned} left as other")
for key, legend, color in groups:
    print(f"  {legend:32s} {counts[key]:6d}")

# lane, estimator and snapshot logic in the north band, among the table slices
datapath = ("lane_0", "lane_1", "lane_2", "lane_3", "estimator", "snapshot")
north_area = {"named": 0.0, "assigned": 0.0}
for name in placed:
    master, box = cells[name]
    if labels.get(name) not in datapath or (box[1] + box[3]) / 2 < region_limits["north_band_bottom"]:
        continue
    area = (box[2] - box[0]) * (box[3] - box[1])
    north_area["assigned"] += area
    if unit(name) in datapath:
        north_area["named"] += area
print(f"pictures: lane, estimator and snapshot cells in the north band: {north_area['named'] / 1e6:.3f} mm2 named, "
      f"{north_area['assigned'] / 1e6:.3f} mm2 with the cells assigned to them")

# the adc_clk trunk: its buffers, and the nets from the port to the taps
trunk_cells = {name: box for name, (master, box) in cells.items() if trunk.match(name)}
if not trunk_cells:
    fail(f"no clock_*_buffer_* cells in {def_file}")
tap_cells = {}
trunk_links = []
pins_text = section("PINS")


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


port = re.search(r"- adc_clk \+ NET adc_clk.*?\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                 pins_text, re.S)
raw_nets = re.finditer(r"^\s*- (adc_clk|clock_\w+)\s+(.*?)(?=\+ |;)", section("NETS"), re.S | re.M)
for found in raw_nets:
    pins = re.findall(r"\( (\S+) (\S+) \)", found.group(2))
    driver = [instance for instance, pin in pins if instance in trunk_cells and pin == "X"]
    loads = [instance for instance, pin in pins if instance in trunk_cells and pin == "A"]
    if found.group(1).startswith("clock_tap_") and "_balance_" not in found.group(1):
        if not driver:
            fail(f"no trunk buffer drives {found.group(1)}")
        tap_cells[driver[0]] = found.group(1)[len("clock_tap_"):]
        continue
    if found.group(1) == "adc_clk" and port:
        start = ((int(port.group(5)) + int(port.group(1))) / units, (int(port.group(6)) + int(port.group(2))) / units)
    elif driver:
        start = centre(trunk_cells[driver[0]])
    else:
        continue
    for load in loads:
        trunk_links.append((start, centre(trunk_cells[load])))
if not tap_cells:
    fail(f"no clock_tap_* nets driven by the trunk in {def_file}")
print(f"pictures: {len(trunk_cells)} trunk buffers, {len(tap_cells)} taps")

# the raw adc_rst_n net's port buffer and repeaters, and their loads
closing_cells = {name: cells[name][1] for name in closing_loads}
closing_links = [(centre(cells[driver][1]), centre(cells[load][1]))
                 for driver, loads in closing_loads.items() for load in loads if load in cells]
print(f"pictures: {len(closing_cells)} cells on the raw adc_rst_n chains")

# supply shapes: TopMetal1 and Metal5 wires of VDD and VSS, and the taps
supply = []
special = section("SPECIALNETS")
for block in re.split(r"\n\s*- ", "\n" + special):
    net = block.split()[0] if block.split() else ""
    if net not in ("VDD", "VSS"):
        continue
    for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
        head = re.match(r"\s*(TopMetal1|Metal5) (\d+)", statement)
        if not head or head.group(2) == "0":
            continue
        half = int(head.group(2)) / units / 2
        points = []
        for px, py in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
            points.append((float(px) / units if px != "*" else points[-1][0],
                           float(py) / units if py != "*" else points[-1][1]))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            supply.append((net, head.group(1), box))
taps = []
for net in ("VDD", "VSS"):
    pin = re.search(rf"^\s*- {net} \+ NET {net}.*?(?=^\s*- |\Z)", pins_text, re.S | re.M)
    if not pin:
        fail(f"no {net} pins in {def_file}")
    for box, x, y in re.findall(r"\+ LAYER TopMetal1 (\( \S+ \S+ \) \( \S+ \S+ \))\s+\+ (?:FIXED|PLACED) \( (\S+) (\S+) \)", pin.group(0)):
        bx0, by0, bx1, by1 = (int(v) / units for v in re.findall(r"-?\d+", box))
        px, py = int(x) / units, int(y) / units
        taps.append((net, (px + bx0, py + by0, px + bx1, py + by1)))
print(f"pictures: {len(supply)} TopMetal1 and Metal5 supply shapes, {len(taps)} taps")
if not supply or not taps:
    fail("no supply shapes or taps")


# drawing: a layout in um, one layer for each colour, rendered by a view
class Picture:
    def __init__(self):
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.labels = []

    def layer(self, fill, frame=None, dither=0, width=1, transparent=False):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((len(self.styles) + 1, fill, fill if frame is None else frame, dither, width, transparent))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(pya.DBox(*box))

    def path(self, layer, points, width):
        self.top.shapes(layer).insert(pya.DPath([pya.DPoint(*point) for point in points], width))

    def ring(self, layer, x, y, radius, width):
        circle = pya.DPolygon.ellipse(pya.DBox(x - radius, y - radius, x + radius, y + radius), 48)
        inner = pya.DPolygon.ellipse(pya.DBox(x - radius + width, y - radius + width, x + radius - width, y + radius - width), 48)
        region = pya.Region(circle.to_itype(0.001)) - pya.Region(inner.to_itype(0.001))
        self.top.shapes(layer).insert(region)

    # labels are painted on the rendered image with a screen font, in um of the layout
    def text(self, words, x, y, height, fit=None, align="left", bold=False, backed=False):
        self.labels.append((words, x, y, height, fit, align, bold, backed))

    def save(self, path, world):
        view = pya.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        # the view draws the first layer of its list on top
        for number, fill, frame, dither, width, transparent in reversed(self.styles):
            node = pya.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = dither
            node.width = width
            node.transparent = transparent
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        world = pya.DBox(*world)
        scale = picture_width / world.width()
        height = int(round(world.height() * scale))
        view.zoom_box(world)
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        view.save_image_with_options(path, picture_width, height, 0, 2, 0, world, False)

        image = pya.QImage(path)
        if image.isNull():
            fail(f"no image written to {path}")
        painter = pya.QPainter(image)
        painter.setRenderHint(pya.QPainter.Antialiasing, True)
        painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
        painter.setPen(pya.QColor(0x20, 0x20, 0x20))
        for words, x, y, size, fit, align, bold, backed in self.labels:
            pixels = max(8, int(round(size * scale)))
            font = pya.QFont("DejaVu Sans")
            font.setPixelSize(pixels)
            font.setBold(bold)
            width = pya.QFontMetrics(font).horizontalAdvance(words)
            if fit and width > fit * scale:
                font.setPixelSize(max(8, int(pixels * fit * scale / width)))
                width = pya.QFontMetrics(font).horizontalAdvance(words)
            painter.setFont(font)
            left = (x - world.left) * scale - {"left": 0, "centre": width / 2, "right": width}[align]
            baseline = (world.top - y) * scale
            # a label over placed cells gets a pale ground to stay readable
            if backed:
                metrics = pya.QFontMetrics(font)
                painter.fillRect(int(left) - 3, int(baseline) - metrics.ascent() - 2, width + 6, metrics.height() + 4,
                                 pya.QColor(255, 255, 255, 210))
            painter.drawText(int(round(left)), int(round(baseline)), words)
        painter.end()
        image.setText("Description", f"drawn by flow/pictures.py from {os.path.basename(def_file)}")
        if not image.save(path, "PNG"):
            fail(f"could not write {path}")
        print(f"pictures: {path}, {image.width()} x {image.height()} pixels")


def short_name(name):
    return re.sub(r"\.u_macro$", "", name)


legend_x = die[2] + 60.0
legend_top = die[3] - 20.0

# floorplan; the first layers are drawn on top
picture = Picture()
tap_ring = picture.layer(0x000000)
trunk_layer = picture.layer(0xd62728, 0x000000, 0, 1)
trunk_wire = picture.layer(0xd62728)
closing_layer = picture.layer(0x17becf, 0x000000, 0, 1)
closing_wire = picture.layer(0x17becf)
macro_frame = picture.layer(0xffffff, 0x000000, 1, 3)
outline = picture.layer(0xffffff, 0x606060, 1, 2)
spare_ring = picture.layer(0x000000)
region_line = picture.layer(0x000000)
unit_layers = {key: picture.layer(color) for key, legend, color in groups}
decap_colors = {"table_west": 0xbdbdbd, "north_strip": 0x8c8c8c, "table_east": 0xbdbdbd, "lanes": 0x9be39b,
                "south": 0xc9b3f5, "clock_trunk": 0xff9a7a}
decap_layers = {region: picture.layer(color) for region, color in decap_colors.items()}

picture.box(outline, die)
for name, (master, box) in cells.items():
    if master.startswith("RM_IHP") or name in trunk_cells:
        continue
    picture.box(unit_layers[labels.get(name, "other")], box)
for region, placed_decaps in decap_regions.items():
    for master, box in placed_decaps:
        picture.box(decap_layers[region], box)

# decap regions: the north band's columns and strip, the lanes and the south band
core_left = min(box[0] for box in macros.values())
core_right = max(box[2] for box in macros.values())
core_top = max(box[3] for box in macros.values())
north = region_limits["north_band_bottom"]
south = region_limits["south_band_top"] + region_limits["south_channel"]
for points in (((core_left, north), (core_right, north)), ((core_left, south), (core_right, south)),
               ((region_limits["table_west"], north), (region_limits["table_west"], core_top)),
               ((region_limits["table_east"], north), (region_limits["table_east"], core_top))):
    picture.path(region_line, points, 3.0)

for k, points in sorted(spare_clusters.items()):
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    picture.ring(spare_ring, x, y, 18.0, 6.0)
for name, box in macros.items():
    picture.box(macro_frame, box)
    picture.text(short_name(name), box[0] + 8.0, (box[1] + box[3]) / 2 - 11.0, 22.0, fit=box[2] - box[0] - 16.0)

# the raw reset's chains, drawn like the trunk
for start, end in closing_links:
    picture.path(closing_wire, [start, (end[0], start[1]), end], 4.0)
for name, box in closing_cells.items():
    x, y = centre(box)
    picture.box(closing_layer, (x - 8.0, y - 8.0, x + 8.0, y + 8.0))

# trunk buffers are drawn larger than they are, to be seen at this scale
for start, end in trunk_links:
    picture.path(trunk_wire, [start, (end[0], start[1]), end], 5.0)
for name, box in trunk_cells.items():
    x, y = centre(box)
    picture.box(trunk_layer, (x - 9.0, y - 9.0, x + 9.0, y + 9.0))
    if name in tap_cells:
        picture.ring(tap_ring, x, y, 24.0, 5.0)
        picture.text(tap_cells[name].replace("_", " "), x + 28.0, y + 8.0, 20.0, backed=True)

y = legend_top - 30.0
picture.text("ical_top units", legend_x, y, 30.0, bold=True)
y -= 50.0
for key, legend, color in groups:
    picture.box(unit_layers[key], (legend_x, y, legend_x + 50.0, y + 26.0))
    picture.text(f"{legend}, {counts[key]} cells", legend_x + 65.0, y + 2.0, 22.0)
    y -= 42.0
picture.box(macro_frame, (legend_x, y, legend_x + 50.0, y + 26.0))
picture.text("SRAM, named by its wrapper", legend_x + 65.0, y + 2.0, 22.0)
y -= 42.0
picture.path(trunk_wire, [(legend_x, y + 13.0), (legend_x + 50.0, y + 13.0)], 5.0)
picture.box(trunk_layer, (legend_x + 16.0, y + 4.0, legend_x + 34.0, y + 22.0))
picture.text(f"adc_clk trunk, {len(trunk_cells)} buffers", legend_x + 65.0, y + 2.0, 22.0)
y -= 42.0
picture.ring(tap_ring, legend_x + 25.0, y + 13.0, 20.0, 5.0)
picture.text("trunk tap, named by region", legend_x + 65.0, y + 2.0, 22.0)
y -= 40.0
picture.path(closing_wire, [(legend_x, y + 13.0), (legend_x + 50.0, y + 13.0)], 4.0)
picture.box(closing_layer, (legend_x + 17.0, y + 5.0, legend_x + 33.0, y + 21.0))
picture.text(f"adc_rst_n port buffer and repeaters, {len(closing_cells)} cells", legend_x + 65.0, y + 2.0, 22.0)
y -= 42.0
picture.ring(spare_ring, legend_x + 25.0, y + 13.0, 18.0, 6.0)
picture.text(f"spare cluster, {len(spare_clusters)} of them", legend_x + 65.0, y + 2.0, 22.0)
y -= 42.0
picture.path(region_line, [(legend_x, y + 13.0), (legend_x + 50.0, y + 13.0)], 3.0)
picture.text("edge of a decap region", legend_x + 65.0, y + 2.0, 22.0)
for region, color in decap_colors.items():
    y -= 42.0
    placed_decaps = decap_regions.get(region, [])
    picture.box(decap_layers[region], (legend_x, y, legend_x + 50.0, y + 26.0))
    picture_pf = sum(decap_ff[master] for master, box in placed_decaps) / 1e3
    picture.text(f"decap, {region.replace('_', ' ')}: {len(placed_decaps)} cells, {picture_pf:.0f} pF",
                 legend_x + 65.0, y + 2.0, 22.0)

picture.text("unnamed cells take the unit of most of their neighbours", legend_x, die[1] + 24.0, 16.0)
picture.text("drawn by flow/pictures.py", legend_x, die[1] + 0.0, 16.0)
picture.save(floorplan_png, (die[0] - 20.0, die[1] - 20.0, legend_x + 780.0, die[3] + 20.0))

# supply grid, with the north and south edges magnified below the die
zoom = 4.0
window_width, window_height = 250.0, 62.0
north_tap = min((box for net, box in taps if box[3] >= die[3] - 1.0), key=lambda box: abs(centre(box)[0] - die_width / 2), default=None)
south_tap = max((box for net, box in taps if box[1] <= die[1] + 1.0), key=lambda box: centre(box)[0], default=None)
if not north_tap or not south_tap:
    fail("no taps on the north and south edges")
windows = []
for index, (tap, edge) in enumerate(((north_tap, "north"), (south_tap, "south"))):
    x0 = min(max(centre(tap)[0] - window_width / 2 + 15.0, die[0]), die[2] - window_width)
    y0 = die[3] - window_height if edge == "north" else die[1]
    place_x = die[0] + index * (window_width * zoom + 80.0)
    place_y = die[1] - 120.0 - window_height * zoom
    windows.append(((x0, y0, x0 + window_width, y0 + window_height), (place_x, place_y), edge))

picture = Picture()
tap_ring = picture.layer(0x000000)
tap_layer = picture.layer(0xffffff, 0x000000, 1, 3)
colors = {"VDD": (0xd62728, 0xe88080), "VSS": (0x1f5fbf, 0x7fa6e0)}
top_layers = {net: picture.layer(colors[net][0], colors[net][0], 0, 1, True) for net in colors}
m5_layers = {net: picture.layer(colors[net][1], colors[net][0], 5, 1, True) for net in colors}
window_frame = picture.layer(0xffffff, 0x000000, 1, 2)
macro_frame = picture.layer(0xf2f2f2, 0x909090, 0, 1)
outline = picture.layer(0xffffff, 0x606060, 1, 2)


def grid_box(layer, box):
    picture.box(layer, box)
    for (wx0, wy0, wx1, wy1), (px, py), edge in windows:
        x0, y0, x1, y1 = max(box[0], wx0), max(box[1], wy0), min(box[2], wx1), min(box[3], wy1)
        if x0 < x1 and y0 < y1:
            picture.box(layer, (px + (x0 - wx0) * zoom, py + (y0 - wy0) * zoom, px + (x1 - wx0) * zoom, py + (y1 - wy0) * zoom))


grid_box(outline, die)
for name, box in macros.items():
    grid_box(macro_frame, box)
for net, layer, box in supply:
    grid_box((top_layers if layer == "TopMetal1" else m5_layers)[net], box)
for net, box in taps:
    grid_box(tap_layer, box)
    x, y = centre(box)
    picture.ring(tap_ring, x, y, 22.0, 4.0)
    side = -1.0 if net == "VDD" else 1.0
    picture.text(net, x + side * 12.0, y - 45.0 if y > die_height / 2 else y + 30.0, 18.0, align="right" if net == "VDD" else "left", backed=True)
for (wx0, wy0, wx1, wy1), (px, py), edge in windows:
    picture.box(window_frame, (wx0, wy0, wx1, wy1))
    picture.box(window_frame, (px, py, px + (wx1 - wx0) * zoom, py + (wy1 - wy0) * zoom))
    picture.text(f"{edge} edge, x {wx0:.0f} to {wx1:.0f} um, {zoom:.0f} times", px, py + (wy1 - wy0) * zoom + 12.0, 24.0)
    for net, box in taps:
        if wx0 <= centre(box)[0] <= wx1 and wy0 <= centre(box)[1] <= wy1:
            ty = py + (centre(box)[1] - wy0) * zoom - 8.0
            if net == "VDD":
                picture.text(f"{net} tap", px + (box[0] - wx0) * zoom - 10.0, ty, 22.0, align="right")
            else:
                picture.text(f"{net} tap", px + (box[2] - wx0) * zoom + 10.0, ty, 22.0)

y = legend_top - 30.0
picture.text("ical_top supply grid", legend_x, y, 30.0, bold=True)
y -= 50.0
rows = [(top_layers["VDD"], "VDD, TopMetal1"), (m5_layers["VDD"], "VDD, Metal5"),
        (top_layers["VSS"], "VSS, TopMetal1"), (m5_layers["VSS"], "VSS, Metal5"),
        (tap_layer, "tap, a block supply pin"), (macro_frame, "SRAM")]
for layer, legend in rows:
    picture.box(layer, (legend_x, y, legend_x + 50.0, y + 26.0))
    picture.text(legend, legend_x + 65.0, y + 2.0, 22.0)
    y -= 42.0
picture.ring(tap_ring, legend_x + 25.0, y + 13.0, 20.0, 4.0)
picture.text("tap position", legend_x + 65.0, y + 2.0, 22.0)
y -= 42.0
picture.box(window_frame, (legend_x, y, legend_x + 50.0, y + 26.0))
picture.text("window magnified below", legend_x + 65.0, y + 2.0, 22.0)
y -= 60.0
counted = collections.Counter((net, layer) for net, layer, box in supply)
for net in ("VDD", "VSS"):
    picture.text(f"{net}: {counted[(net, 'TopMetal1')]} TopMetal1 and {counted[(net, 'Metal5')]} Metal5 shapes, "
                 f"{sum(1 for tap_net, box in taps if tap_net == net)} taps", legend_x, y, 18.0)
    y -= 30.0
picture.text("drawn by flow/pictures.py", legend_x, die[1] + 20.0, 16.0)
bottom = min(place_y for box, (place_x, place_y), edge in windows)
picture.save(grid_png, (die[0] - 20.0, bottom - 20.0, legend_x + 780.0, die[3] + 20.0))
