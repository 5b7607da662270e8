#!/usr/bin/env python3
import argparse
import gzip
import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "scripts"))
import lefdef  # noqa: E402

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
DBU = 1000
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
NOTE = "# Written by tests/cases/make_cases.py; edit that script, not this file."

LEF = lefdef.Lef()
for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef"):
    LEF.read(os.path.join(PLATFORM_LEF, name))

FLOP = "SDFHx1_ASAP7_75t_R"
GATE = "ICGx1_ASAP7_75t_R"


class Design:
    def __init__(self, name):
        self.name = name
        self.cells = {}        # instance -> [master, {pin: net}]
        self.ports = {}        # port -> [direction, side, layer]
        self.wires = {}        # net -> list of route strings
        self.placement = {}    # instance -> (x, y, orient) in um, for macros and moved cells
        self.die = None
        self.rows = None
        self.unplaced = False

    def cell(self, name, master, **pins):
        self.cells[name] = [master, dict(pins)]

    def port(self, name, direction, side, layer):
        self.ports[name] = [direction, side, layer]

    def connect(self, instance, pin, net):
        self.cells[instance][1][pin] = net

    def area(self):
        total = 0.0
        for master, _ in self.cells.values():
            macro = LEF.macros[master]
            if not macro.cls.startswith("CORE SPACER"):
                total += macro.area
        return total


def scan_flop(design, name, clock, data, scan_in, output, enable="scan_en"):
    design.cell(name, FLOP, CLK=clock, D=data, SI=scan_in, SE=enable, QN=output)


# LANE

def lane_design(chain0_extra=0):
    design = Design("ecc_lane")
    for name in ("clk_dfi", "rst_dfi_n", "dfi_rddata[0]", "dfi_wrcmd"):
        design.port(name, "INPUT", "N", "M5")
    design.port("dfi_wrdata_en", "OUTPUT", "N", "M3")
    for name in ("clk_core", "rst_core_n", "req_valid", "cfg_ready", "rsp_ready", "scan_mode", "scan_en",
                 "scan_cap_en[0]", "scan_cap_en[1]", "scan_in[0]", "scan_in[1]"):
        design.port(name, "INPUT", "S", "M5")
    for name in ("req_ready", "rsp_valid", "cmd_valid", "evt_valid", "sts_busy", "scan_out[0]", "scan_out[1]"):
        design.port(name, "OUTPUT", "S", "M3")

    # clock roots
    design.cell("u_core_gate", GATE, CLK="clk_core", ENA="scan_cap_en[0]", SE="scan_en", GCLK="core_clock")
    design.cell("u_dfi_select_n", "INVx1_ASAP7_75t_R", A="scan_mode", Y="dfi_select_n")
    design.cell("u_dfi_mux", "AO22x1_ASAP7_75t_R", A1="clk_dfi", A2="dfi_select_n", B1="clk_core",
                B2="scan_mode", Y="dfi_mux_clock")
    design.cell("u_dfi_gate", GATE, CLK="dfi_mux_clock", ENA="scan_cap_en[1]", SE="scan_en", GCLK="dfi_clock")
    design.cell("u_scan_en_buffer", "BUFx2_ASAP7_75t_R", A="scan_en", Y="scan_en_buffered")
    design.cell("u_tie_low", "TIELOx1_ASAP7_75t_R", L="zero")
    design.cell("u_tap_0", "TAPCELL_ASAP7_75t_R")
    design.cell("u_tap_1", "TAPCELL_ASAP7_75t_R")

    # core chain, with the DFI reset synchronizer in its middle
    scan_flop(design, "u_req_valid_q", "core_clock", "req_valid", "scan_in[0]", "req_valid_n")
    previous = "req_valid_n"
    for index in range(chain0_extra):
        scan_flop(design, f"u_pipe_q_{index}", "core_clock", previous, previous, f"pipe_{index}_n")
        previous = f"pipe_{index}_n"
    scan_flop(design, "u_rst_dfi_sync_0", "core_clock", "rst_dfi_n", previous, "rst_dfi_sync_0_n")
    scan_flop(design, "u_rst_dfi_sync_1", "core_clock", "rst_dfi_sync_0_n", "rst_dfi_sync_0_n",
              "rst_dfi_sync_1_n", enable="scan_en_buffered")
    design.cell("hold1", "BUFx2_ASAP7_75t_R", A="rst_dfi_sync_1_n", Y="hold_net_1")
    scan_flop(design, "u_rsp_valid_q", "core_clock", "req_valid_n", "hold_net_1", "rsp_valid")
    scan_flop(design, "u_cmd_valid_q", "core_clock", "rsp_valid", "rsp_valid", "cmd_valid",
              enable="scan_en_buffered")
    design.cell("u_scan_out_0_buffer", "BUFx2_ASAP7_75t_R", A="cmd_valid", Y="scan_out[0]")

    # DFI chain, starting on the wrlat synchronizer
    scan_flop(design, "u_wrlat_sync_0", "dfi_clock", "cmd_valid", "scan_in[1]", "wrlat_sync_0_n")
    scan_flop(design, "u_wrlat_sync_1", "dfi_clock", "wrlat_sync_0_n", "wrlat_sync_0_n", "wrlat_sync_1_n")
    scan_flop(design, "u_rddata_q", "dfi_clock", "dfi_rddata[0]", "wrlat_sync_1_n", "rddata_n")
    scan_flop(design, "u_wrdata_en_q", "dfi_clock", "dfi_wrcmd", "rddata_n", "dfi_wrdata_en")
    design.cell("u_scan_out_1_buffer", "BUFx2_ASAP7_75t_SL", A="dfi_wrdata_en", Y="scan_out[1]")

    design.cell("u_idle_0", "BUFx2_ASAP7_75t_L", A="zero", Y="req_ready")
    design.cell("u_idle_1", "BUFx2_ASAP7_75t_R", A="zero", Y="evt_valid")
    design.cell("u_idle_2", "BUFx2_ASAP7_75t_R", A="zero", Y="sts_busy")
    design.wires["req_valid"] = ["ROUTED M3 ( {x} 0 ) ( * 600 ) VIA23 NEW M2 ( {x} 600 ) ( {x2} * )"]
    return design


def size_core(design, utilization, aspect):
    """Rows and width for a core at the given utilization and width over height."""
    core_area = design.area() / utilization
    rows = max(4, round(math.sqrt(core_area / aspect) / ROW_HEIGHT))
    height = rows * ROW_HEIGHT
    sites = math.ceil(core_area / height / SITE_WIDTH)
    design.rows = (rows, sites)
    design.die = (0.0, 0.0, sites * SITE_WIDTH, height)


# TOP

STUB_PINS = {
    "N": [("dfi_rddata[0]", "INPUT"), ("clk_dfi", "INPUT")],
    "S": [("clk_core", "INPUT"), ("req_valid", "INPUT"), ("scan_en", "INPUT"), ("scan_in[0]", "INPUT"),
          ("scan_out[0]", "OUTPUT"), ("scan_in[1]", "INPUT"), ("scan_out[1]", "OUTPUT")],
}
STUB_SIZE = (20.0, 12.0)


def stub_lef():
    width, height = STUB_SIZE
    lines = [NOTE, "VERSION 5.7 ;", 'BUSBITCHARS "[]" ;', "MACRO ecc_lane", "  CLASS BLOCK ;",
             "  FOREIGN ecc_lane 0 0 ;", f"  SIZE {width:.3f} BY {height:.3f} ;"]
    for side, pins in STUB_PINS.items():
        for index, (name, direction) in enumerate(pins):
            x = 2.0 + index * 2.0
            y1, y2 = (height - 0.1, height) if side == "N" else (0.0, 0.1)
            lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                      "      LAYER M5 ;", f"        RECT {x:.3f} {y1:.3f} {x + 0.024:.3f} {y2:.3f} ;",
                      "    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER M1 ;", f"      RECT 0 0 {width:.3f} {height:.3f} ;", "  END",
              "END ecc_lane", "", "END LIBRARY", ""]
    return "\n".join(lines)


def top_design():
    design = Design("pinto_ecc")
    width, height = 200.0, 50.0
    design.die = (0.0, 0.0, width, height)
    design.rows = (int(height / ROW_HEIGHT) - 2, int(width / SITE_WIDTH) - 2)
    for lane in (0, 1):
        design.port(f"clk_dfi{lane}", "INPUT", "N", "M5")
        design.port(f"dfi{lane}_rddata[0]", "INPUT", "N", "M5")
        design.port(f"ctl{lane}_req_valid", "INPUT", "S", "M5")
        design.port(f"ctl{lane}_req_ready", "OUTPUT", "S", "M7")
        for chain in (0, 1):
            design.port(f"scan_in[{16 * lane + chain}]", "INPUT", "W", "M4")
            design.port(f"scan_out[{16 * lane + chain}]", "OUTPUT", "W", "M4")
    design.port("scr_req_valid", "INPUT", "S", "M5")
    for name in ("scan_clk", "scan_mode", "scan_en", "scan_in[128]", "axi_awvalid"):
        design.port(name, "INPUT", "W", "M6")
    for name in ("scan_out[128]", "irq", "cfg_phase"):
        design.port(name, "OUTPUT", "W", "M4")
    design.port("clk_core", "INPUT", "SW", "M5")
    design.port("rst_core_n", "INPUT", "SW", "M4")

    for lane in (0, 1):
        name = f"u_lane{lane}"
        design.cell(name, "ecc_lane", **{"clk_dfi": f"clk_dfi{lane}", "dfi_rddata[0]": f"dfi{lane}_rddata[0]",
                                         "clk_core": "core_clock", "req_valid": f"ctl{lane}_req_valid",
                                         "scan_en": "scan_en", "scan_in[0]": f"scan_in[{16 * lane}]",
                                         "scan_out[0]": f"scan_out[{16 * lane}]",
                                         "scan_in[1]": f"scan_in[{16 * lane + 1}]",
                                         "scan_out[1]": f"scan_out[{16 * lane + 1}]"})
        design.placement[name] = (20.0 + lane * 32.0, height - STUB_SIZE[1], "N")
    design.cell("u_bank0_ram0", "fakeregfile_128x64")
    design.cell("u_bank0_ram1", "fakeregfile_128x64")
    design.placement["u_bank0_ram0"] = (100.0, 2.16, "N")      # pins face west
    design.placement["u_bank0_ram1"] = (130.0, 2.16, "FN")     # pins face east

    design.cell("u_scan_select_n", "INVx1_ASAP7_75t_R", A="scan_mode", Y="scan_select_n")
    design.cell("u_core_mux", "AO22x1_ASAP7_75t_R", A1="clk_core", A2="scan_select_n", B1="scan_clk",
                B2="scan_mode", Y="core_clock")
    scan_flop(design, "u_cfg_phase_q", "core_clock", "axi_awvalid", "scan_in[128]", "cfg_phase")
    scan_flop(design, "u_irq_q", "core_clock", "cfg_phase", "cfg_phase", "irq")
    design.cell("u_scan_out_128_buffer", "BUFx2_ASAP7_75t_R", A="irq", Y="scan_out[128]")
    scan_flop(design, "u_ready_q", "core_clock", "ctl0_req_valid", "irq", "ready")
    design.cell("u_ready_buffer_0", "BUFx4f_ASAP7_75t_R", A="ready", Y="ctl0_req_ready")
    design.cell("u_ready_buffer_1", "BUFx4f_ASAP7_75t_R", A="ready", Y="ctl1_req_ready")
    design.cell("u_tap_0", "TAPCELL_ASAP7_75t_R")
    # The last scan flop sits on chain 128 after u_irq_q
    design.connect("u_ready_q", "SI", "irq")
    design.connect("u_scan_out_128_buffer", "A", "ready")
    return design


# DEF WRITER

def place_cells(design, start_row=0, start_x=None, keep_clear=()):
    """Packs the standard cells into the rows left to right, away from the keep-out boxes."""
    rows, sites = design.rows
    core_x = (design.die[2] - sites * SITE_WIDTH) / 2.0
    core_y = (design.die[3] - rows * ROW_HEIGHT) / 2.0
    design.core = (core_x, core_y)
    row = start_row
    x = core_x if start_x is None else start_x
    placed = dict(design.placement)
    for name, (master, _pins) in design.cells.items():
        if name in placed:
            continue
        macro = LEF.macros[master]
        while True:
            y = core_y + row * ROW_HEIGHT
            box = (x, y, x + macro.width, y + ROW_HEIGHT)
            if box[2] > core_x + sites * SITE_WIDTH + 1e-9:
                row += 1
                x = core_x
                if row >= rows:
                    raise SystemExit(f"{design.name}: cells do not fit")
                continue
            if any(box[0] < clear[2] and clear[0] < box[2] and box[1] < clear[3] and clear[1] < box[3]
                   for clear in keep_clear):
                x += SITE_WIDTH
                continue
            break
        orient = "N" if row % 2 == 0 else "FS"
        placed[name] = (x, y, orient)
        x += math.ceil(round(macro.width / SITE_WIDTH, 6)) * SITE_WIDTH
    design.placement = placed


def pin_positions(design):
    """Spreads the ports of each side along it."""
    x1, y1, x2, y2 = design.die
    by_side = {}
    for name, (_direction, side, _layer) in design.ports.items():
        by_side.setdefault(side, []).append(name)
    positions = {}
    for side, names in by_side.items():
        for index, name in enumerate(names):
            if side == "SW":
                positions[name] = (x1 + 2.0 + 1.0 * index, y1) if index % 2 == 0 else (x1, y1 + 2.0 + index)
            elif side in ("N", "S"):
                step = (x2 - x1) / (len(names) + 1)
                positions[name] = (x1 + step * (index + 1), y2 if side == "N" else y1)
            else:
                step = (y2 - y1) / (len(names) + 1)
                positions[name] = (x1 if side == "W" else x2, y1 + step * (index + 1))
    return positions


def dbu(value):
    return int(round(value * DBU))


def escape(name):
    return name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]")


def write_def(design, path, positions=None):
    positions = positions or pin_positions(design)
    x1, y1, x2, y2 = design.die
    rows, sites = design.rows
    core_x, core_y = design.core
    lines = [NOTE, "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design.name} ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( {dbu(x1)} {dbu(y1)} ) ( {dbu(x2)} {dbu(y2)} ) ;"]
    for row in range(rows):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t {dbu(core_x)} {dbu(core_y + row * ROW_HEIGHT)} {orient} "
                     f"DO {sites} BY 1 STEP {dbu(SITE_WIDTH)} 0 ;")
    for layer, step in (("M1", 36), ("M2", 36), ("M3", 36), ("M4", 48), ("M5", 48), ("M6", 64), ("M7", 64)):
        lines.append(f"TRACKS X 18 DO {int(dbu(x2) / step)} STEP {step} LAYER {layer} ;")
        lines.append(f"TRACKS Y 18 DO {int(dbu(y2) / step)} STEP {step} LAYER {layer} ;")
    lines.append(f"COMPONENTS {len(design.cells)} ;")
    for name, (master, _pins) in design.cells.items():
        x, y, orient = design.placement[name]
        kind = lefdef.cell_kind(LEF.macros[master])
        if design.unplaced and kind not in ("macro", "physical"):
            lines.append(f"    - {escape(name)} {master} ;")
            continue
        status = "FIXED" if kind in ("macro", "physical") else "PLACED"
        lines.append(f"    - {escape(name)} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(design.ports)} ;")
    for name, (direction, side, layer) in design.ports.items():
        x, y = positions[name]
        if LEF.layers[layer]["direction"] == "VERTICAL":
            shape = "( -12 0 ) ( 12 84 )" if y <= y1 else "( -12 -84 ) ( 12 0 )"
        else:
            shape = "( 0 -12 ) ( 84 12 )" if x <= x1 else "( -84 -12 ) ( 0 12 )"
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                  "      + PORT", f"        + LAYER {layer} {shape}",
                  f"        + PLACED ( {dbu(x)} {dbu(y)} ) N ;"]
    lines.append("END PINS")
    nets = {}
    for name in design.ports:
        nets.setdefault(name, []).append(f"( PIN {name} )")
    for name, (master, pins) in design.cells.items():
        for pin, net in pins.items():
            nets.setdefault(net, []).append(f"( {escape(name)} {pin} )")
    lines.append(f"NETS {len(nets)} ;")
    for net, members in nets.items():
        route = ""
        if net in design.wires:
            x = dbu(positions.get(net, (1.0, 0))[0])
            route = " + " + " NEW ".join(design.wires[net]).format(x=x, x2=x + 400)
        lines.append(f"    - {escape(net)} {' '.join(members)} + USE SIGNAL{route} ;")
    lines += ["END NETS", "END DESIGN", ""]
    text = "\n".join(lines)
    if path.endswith(".gz"):
        # A fixed time stamp keeps the compressed file the same on every run
        with gzip.GzipFile(path, "wb", mtime=0) as handle:
            handle.write(text.encode())
        return
    with open(path, "w") as handle:
        handle.write(text)


# CASES

def lane_case(path, edit=None, utilization=0.58, aspect=2.0 / 3.0, chain0_extra=0, positions_edit=None):
    design = lane_design(chain0_extra)
    if edit:
        edit(design)
    size_core(design, utilization, aspect)
    place_cells(design)
    positions = pin_positions(design)
    if positions_edit:
        positions_edit(design, positions)
    write_def(design, os.path.join(HERE, path), positions)


def move_to_south(design, positions):
    positions["dfi_wrdata_en"] = (design.die[2] * 0.9, design.die[1])


def pin_layer(layer):
    def edit(design):
        design.ports["clk_dfi"][2] = layer
    return edit


def wire_above(design):
    design.wires["req_valid"] = ["ROUTED M3 ( {x} 0 ) ( * 600 ) VIA34 NEW M4 ( {x} 600 ) ( {x2} * ) VIA45 "
                                 "NEW M5 ( {x2} 600 ) ( * 900 ) VIA56 NEW M6 ( {x2} 900 ) ( {x} * )"]


def unstitched(design):
    for name, (master, pins) in design.cells.items():
        if "SI" in pins:
            pins["SI"] = "zero"
    design.cells["u_scan_out_0_buffer"][1]["A"] = "zero"
    design.cells["u_scan_out_1_buffer"][1]["A"] = "zero"


def mixed_trees(design):
    design.connect("u_rddata_q", "CLK", "core_clock")


def ends_on_synchronizer(design):
    design.connect("u_rddata_q", "SI", "scan_in[1]")
    design.connect("u_wrdata_en_q", "SI", "rddata_n")
    design.connect("u_wrlat_sync_1", "SI", "dfi_wrdata_en")
    design.connect("u_wrlat_sync_0", "SI", "wrlat_sync_1_n")
    design.connect("u_scan_out_1_buffer", "A", "wrlat_sync_0_n")


def ends_on_named_stage(design):
    design.cells["u_go_sync.stage[0]"] = design.cells.pop("u_cmd_valid_q")


def floorplan_only(design):
    unstitched(design)
    design.unplaced = True


def orphan(design):
    design.connect("u_rsp_valid_q", "SI", "zero")
    design.connect("u_cmd_valid_q", "SI", "hold_net_1")


def enable_tied(design):
    design.connect("u_rddata_q", "SE", "zero")


def plain_flop(design):
    design.cell("u_plain_q", "DFFHQNx1_ASAP7_75t_R", CLK="core_clock", D="req_valid", QN="plain_n")


def hold_buffers(design):
    design.cell("hold2", "BUFx2_ASAP7_75t_R", A="cmd_valid", Y="hold_net_2")
    design.connect("u_wrlat_sync_0", "D", "hold_net_2")
    design.cell("hold3", "BUFx2_ASAP7_75t_R", A="req_valid_n", Y="hold_net_3")
    design.connect("u_rsp_valid_q", "D", "hold_net_3")


def many_hold_buffers(design):
    hold_buffers(design)
    previous = "hold_net_3"
    for index in range(4, 9):
        design.cell(f"hold{index}", "BUFx2_ASAP7_75t_R", A=previous, Y=f"hold_net_{index}")
        previous = f"hold_net_{index}"
    design.connect("u_rsp_valid_q", "D", previous)


def slvt_flops(design):
    for name, (master, _pins) in design.cells.items():
        if master == FLOP:
            design.cells[name][0] = "SDFHx1_ASAP7_75t_SL"


def top_case(path, edit=None):
    design = top_design()
    if edit:
        edit(design)
    halo_boxes = []
    for name, (x, y, orient) in design.placement.items():
        macro = LEF.macros[design.cells[name][0]]
        halo_boxes.append((x - 2.5, y - 2.5, x + macro.width + 2.5, y + macro.height + 2.5))
    place_cells(design, start_row=10, start_x=2.0, keep_clear=halo_boxes)
    if edit is cell_in_halo:
        design.placement["u_irq_q"] = (99.0, 10.0 + 2.16, "N")
    positions = pin_positions(design)
    lane_x = [20.0, 52.0]
    for lane in (0, 1):
        positions[f"clk_dfi{lane}"] = (lane_x[lane] + 4.0, design.die[3])
        positions[f"dfi{lane}_rddata[0]"] = (lane_x[lane] + 2.0, design.die[3])
        positions[f"ctl{lane}_req_valid"] = (lane_x[lane] + 4.0, 0.0)
        positions[f"ctl{lane}_req_ready"] = (lane_x[lane] + 6.0, 0.0)
    positions["scr_req_valid"] = (12.0, 0.0)
    if edit is column_swap:
        positions["ctl1_req_ready"] = (lane_x[0] + 10.0, 0.0)
    if edit is corner_far:
        positions["clk_core"] = (60.0, 0.0)
    write_def(design, os.path.join(HERE, path), positions)


def cell_in_halo(design):
    pass


def column_swap(design):
    pass


def corner_far(design):
    pass


def ram_hold(design):
    design.cell("hold1", "BUFx2_ASAP7_75t_R", A="ready", Y="hold_net_1")
    design.connect("u_bank0_ram0", "wdata_in[0]", "hold_net_1")
    design.cell("hold2", "BUFx2_ASAP7_75t_R", A="cfg_phase", Y="hold_net_2")
    design.connect("u_bank0_ram1", "raddr_in[0]", "hold_net_2")


def lane_chain_fork(design):
    design.connect("u_lane1", "scan_in[1]", "scan_in[1]")


def ram_flipped(design):
    x, y, _orient = design.placement["u_bank0_ram1"]
    design.placement["u_bank0_ram1"] = (x, y, "N")


def main():
    global HERE
    parser = argparse.ArgumentParser(usage="make_cases.py [--out DIR]",
                                     description="Writes the DEF and LEF cases of the floorplan and cell mix checks.")
    parser.add_argument("--out", default=HERE, help="folder to write to (default: this one)")
    HERE = os.path.abspath(parser.parse_args().out)
    lane_case("lane_good.def")
    lane_case("lane_bad_utilization.def", utilization=0.45)
    lane_case("lane_bad_aspect.def", aspect=1.0)
    lane_case("lane_floorplan.def", edit=floorplan_only)
    lane_case("lane_bad_pin_side.def", positions_edit=move_to_south)
    lane_case("lane_bad_pin_layer.def", edit=pin_layer("M4"))
    lane_case("lane_bad_routing.def", edit=wire_above)
    lane_case("lane_unstitched.def", edit=unstitched)
    lane_case("lane_bad_chain_trees.def", edit=mixed_trees)
    lane_case("lane_bad_chain_end.def", edit=ends_on_synchronizer)
    lane_case("lane_bad_chain_end_name.def", edit=ends_on_named_stage)
    lane_case("lane_bad_chain_orphan.def", edit=orphan)
    lane_case("lane_bad_scan_enable.def", edit=enable_tied)
    lane_case("lane_bad_plain_flop.def", edit=plain_flop)
    lane_case("lane_bad_chain_long.def.gz", chain0_extra=2000)
    lane_case("lane_hold.def", edit=hold_buffers)
    lane_case("lane_bad_hold.def", edit=many_hold_buffers)
    lane_case("lane_bad_slvt.def", edit=slvt_flops)
    with open(os.path.join(HERE, "lane_good.def")) as handle:
        text = handle.read()
    with open(os.path.join(HERE, "lane_truncated.def"), "w") as handle:
        handle.write(text[:len(text) // 2])
    with open(os.path.join(HERE, "lane_no_nets.def"), "w") as handle:
        handle.write(text[:text.index("NETS ")] + "END DESIGN\n")
    with open(os.path.join(HERE, "ecc_lane_stub.lef"), "w") as handle:
        handle.write(stub_lef())
    LEF.read(os.path.join(HERE, "ecc_lane_stub.lef"))
    top_case("top_good.def")
    top_case("top_bad_keepout.def", edit=cell_in_halo)
    top_case("top_bad_orientation.def", edit=ram_flipped)
    top_case("top_bad_column.def", edit=column_swap)
    top_case("top_bad_corner.def", edit=corner_far)
    top_case("top_hold.def", edit=ram_hold)
    top_case("top_bad_chain_fork.def", edit=lane_chain_fork)


if __name__ == "__main__":
    main()
