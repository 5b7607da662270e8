#!/usr/bin/env python3
import argparse
import csv
import filecmp
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = "tests/cases"
BUILD = "build/checks"

LANE = ["scripts/check_floorplan.py", "--level", "ecc_lane", "--settings", f"{CASES}/lane_settings.mk", "--def"]
TOP = ["scripts/check_floorplan.py", "--level", "pinto_ecc", "--lef", f"{CASES}/ecc_lane_stub.lef",
       "--utilization", "10.6", "--tolerance", "1", "--settings", f"{CASES}/lane_settings.mk",
       "--macro-facing", "u_bank0_ram0=W", "--macro-facing", "u_bank0_ram1=E"]
MIX = ["scripts/cell_mix.py", "--level"]

# name, command, exit code, text the output must hold
RUNS = [
    ("shift enable good", ["scripts/check_shift_enable.py", "--lef", f"{CASES}/ecc_lane_stub.lef", "--def",
                           f"{CASES}/lane_good.def"], 0, "check_shift_enable: PASS"),
    ("shift enable tied", ["scripts/check_shift_enable.py", "--lef", f"{CASES}/ecc_lane_stub.lef", "--def",
                           f"{CASES}/lane_bad_scan_enable.def"], 1, "SE comes from tie u_tie_low"),
    ("shift enable plain flop", ["scripts/check_shift_enable.py", "--lef", f"{CASES}/ecc_lane_stub.lef", "--def",
                                 f"{CASES}/lane_bad_plain_flop.def"], 1, "is not a scan flop"),
    ("floorplan lane good", LANE + [f"{CASES}/lane_good.def"], 0, "check_floorplan ecc_lane: PASS"),
    ("floorplan lane good, floorplan stage", LANE + [f"{CASES}/lane_good.def", "--stage", "floorplan"], 0,
     "utilization: ok 57.7% (target 58.0 +- 3.0)"),
    ("floorplan lane floorplan", LANE + [f"{CASES}/lane_floorplan.def", "--stage", "floorplan"], 0,
     "check_floorplan ecc_lane: PASS"),
    ("floorplan lane floorplan, placed", LANE + [f"{CASES}/lane_floorplan.def"], 1,
     "placement: FAIL 21 instances are not placed"),
    ("floorplan utilization", LANE + [f"{CASES}/lane_bad_utilization.def", "--stage", "floorplan"], 1,
     "utilization: FAIL 45.0%"),
    ("floorplan utilization given", LANE + [f"{CASES}/lane_bad_utilization.def", "--utilization", "58"], 1,
     "utilization: FAIL 45.0%"),
    ("floorplan aspect", LANE + [f"{CASES}/lane_bad_aspect.def"], 1, "aspect: FAIL"),
    ("floorplan pin side", LANE + [f"{CASES}/lane_bad_pin_side.def"], 1, "pins: FAIL dfi_wrdata_en is on S, not N"),
    ("floorplan pin layer", LANE + [f"{CASES}/lane_bad_pin_layer.def"], 1, "pins: FAIL clk_dfi is on M4"),
    ("floorplan wire layer", LANE + [f"{CASES}/lane_bad_routing.def"], 1,
     "routing: FAIL net req_valid has a wire or via on M6, above M5"),
    ("floorplan settings layer", ["scripts/check_floorplan.py", "--level", "ecc_lane", "--settings",
                                  f"{CASES}/lane_bad_settings.mk", "--def", f"{CASES}/lane_good.def"], 1,
     "lane_bad_settings.mk:1 routes up to M6, above M5"),
    ("floorplan not stitched", LANE + [f"{CASES}/lane_unstitched.def"], 1, "chains: FAIL not stitched"),
    ("floorplan not stitched, pending", LANE + [f"{CASES}/lane_unstitched.def", "--pending",
                                                f"{CASES}/pending_chains"], 0, "check_floorplan ecc_lane: OPEN"),
    ("floorplan stale pending row", LANE + [f"{CASES}/lane_good.def", "--pending", f"{CASES}/pending_chains"], 1,
     "is listed but nothing under it fails"),
    ("floorplan chain trees", LANE + [f"{CASES}/lane_bad_chain_trees.def"], 1, "scan_in[1] spans clock trees"),
    ("floorplan chain end", LANE + [f"{CASES}/lane_bad_chain_end.def"], 1,
     "ends on u_wrlat_sync_0, a synchronizer's first stage"),
    ("floorplan chain end by name", LANE + [f"{CASES}/lane_bad_chain_end_name.def"], 1,
     "ends on u_go_sync.stage[0], a synchronizer's first stage"),
    ("floorplan chain orphan", LANE + [f"{CASES}/lane_bad_chain_orphan.def"], 1,
     "1 of 9 scan flops are on no chain, such as u_rsp_valid_q"),
    ("floorplan scan enable", LANE + [f"{CASES}/lane_bad_scan_enable.def"], 1, "u_rddata_q SE is not driven from scan_en"),
    ("floorplan plain flop", LANE + [f"{CASES}/lane_bad_plain_flop.def"], 1, "1 flops are not scan flops"),
    ("floorplan chain length", LANE + [f"{CASES}/lane_bad_chain_long.def.gz"], 1, "holds 2005 flops, more than 2000"),
    ("floorplan truncated DEF", LANE + [f"{CASES}/lane_truncated.def"], 2, "no END DESIGN"),
    ("floorplan DEF without nets", LANE + [f"{CASES}/lane_no_nets.def"], 2, "no NETS section"),
    ("floorplan missing DEF", LANE + [f"{CASES}/no_such_file.def"], 2, "no such file"),
    ("floorplan top good", TOP + ["--halo", "2", "--def", f"{CASES}/top_good.def"], 0, "check_floorplan pinto_ecc: PASS"),
    ("floorplan top no halo", TOP + ["--def", f"{CASES}/top_good.def"], 1, "4 macros but no --halo given"),
    ("floorplan top keep-out", TOP + ["--halo", "2", "--def", f"{CASES}/top_bad_keepout.def"], 1,
     "u_irq_q (SDFHx1_ASAP7_75t_R) lies inside the 2.0 um halo of u_bank0_ram0"),
    ("floorplan top orientation", TOP + ["--halo", "2", "--def", f"{CASES}/top_bad_orientation.def"], 1,
     "u_bank0_ram1 (N) has its pins facing W, not E"),
    ("floorplan top no facing rule", ["scripts/check_floorplan.py", "--level", "pinto_ecc", "--lef",
                                      f"{CASES}/ecc_lane_stub.lef", "--utilization", "10.6", "--halo", "2",
                                      "--settings", f"{CASES}/lane_settings.mk", "--def", f"{CASES}/top_good.def"], 1,
     "u_bank0_ram0 (fakeregfile_128x64) has no orientation or facing rule"),
    ("floorplan top column", TOP + ["--halo", "2", "--def", f"{CASES}/top_bad_column.def"], 1,
     "ctl1_req_ready at x 30.00 is outside the column of u_lane1"),
    ("floorplan top chain fork", TOP + ["--halo", "2", "--def", f"{CASES}/top_bad_chain_fork.def"], 1,
     "scan_in[1] forks at net scan_in[1] into u_lane0 scan_in[1], u_lane1 scan_in[1]"),
    ("floorplan top corner", TOP + ["--halo", "2", "--def", f"{CASES}/top_bad_corner.def"], 1,
     "clk_core at (59.99, 0.00) is not within 15.0 um of the southwest corner"),
    ("cell mix lane", MIX + ["ecc_lane", "--def", f"{CASES}/lane_hold.def", "--report", f"{BUILD}/lane_hold.tsv"], 0,
     "cell_mix ecc_lane: PASS"),
    ("cell mix top", MIX + ["pinto_ecc", "--lef", f"{CASES}/ecc_lane_stub.lef", "--def", f"{CASES}/top_hold.def",
                            "--report", f"{BUILD}/top_hold.tsv"], 0, "cell_mix pinto_ecc: PASS"),
    ("cell mix hold budget", MIX + ["ecc_lane", "--def", f"{CASES}/lane_bad_hold.def"], 1,
     "hold: FAIL hold cells 11.56% of standard-cell area (limit 8%)"),
    ("cell mix slvt", MIX + ["ecc_lane", "--def", f"{CASES}/lane_bad_slvt.def"], 1, "slvt: FAIL SLVT 47.6%"),
    ("cell mix netlist", MIX + ["ecc_lane", "--verilog", f"{CASES}/mix_netlist.v", "--report",
                                f"{BUILD}/mix_netlist.tsv"], 0, "cell_mix ecc_lane: PASS"),
    ("cell mix hierarchy slvt", MIX + ["ecc_lane", "--verilog", f"{CASES}/mix_bad_hierarchy.v"], 1,
     "slvt: FAIL SLVT 85.7% of cells"),
    ("cell mix unknown cell", MIX + ["ecc_lane", "--verilog", f"{CASES}/mix_bad_unknown.v"], 2,
     "cells of unknown kind or threshold flavour: NAND2_FOREIGN"),
    ("cell mix truncated DEF", MIX + ["ecc_lane", "--def", f"{CASES}/lane_truncated.def"], 2, "no END DESIGN"),
]

FOUR_STATE = [
    ("four-state RTL", ["tools/four_state.sh"], 0, "four_state: PASS"),
    ("four-state stuck synchronizer", ["tools/four_state.sh", "--replace",
                                       f"rtl/common/reset_sync.v={CASES}/four_state_reset_sync_stuck.v"], 1,
     "ctl0_req_ready is x"),
]

# report, instance, cause
CLASSES = [
    (f"{BUILD}/lane_hold.tsv", "hold1", "scan"),
    (f"{BUILD}/lane_hold.tsv", "hold2", "cross-domain"),
    (f"{BUILD}/lane_hold.tsv", "hold3", "same-domain"),
    (f"{BUILD}/top_hold.tsv", "hold1", "macro"),
    (f"{BUILD}/top_hold.tsv", "hold2", "macro"),
    (f"{BUILD}/mix_netlist.tsv", "hold1", "cross-domain"),
    (f"{BUILD}/mix_netlist.tsv", "hold2", "scan"),
]


# Flat timing and clock tree judges, each on its own small session files
def timing_judge_runs():
    flat = ["scripts/flat_report.py", "--modes", "func", "--corners", "SS", "--lanes", "1"]
    clock = ["scripts/clock_report.py", "--corners", "SS", "--lanes", "1"]
    lane = ["scripts/clock_report.py", "--level", "lane", "--corners", "SS"]
    ports = ["scripts/port_clocks.py", "--corners", "SS", "--slew-corner", "SS"]
    return [
        ("flat timing good", flat + [f"{CASES}/flat_good.tsv"], 0, "flat_report: PASS"),
        ("flat timing hold", flat + [f"{CASES}/flat_bad_hold.tsv"], 1,
         "flat_hold  flat hold slack -3.2 ps in func at SS, worst class top>u_lane0"),
        ("flat timing without top parasitics", flat + [f"{CASES}/flat_no_top_spef.tsv"], 1,
         "flat_parasitics  the top's nets had no extracted parasitics"),
        ("flat timing missing row", flat + [f"{CASES}/flat_missing_row.tsv"], 2, "no hold row for u_lane0>top"),
        ("flat timing missing corner", ["scripts/flat_report.py", "--modes", "func", "--corners", "SS,FF",
                                        "--lanes", "1", f"{CASES}/flat_good.tsv"], 2, "no session for func at FF"),
        ("flat timing missing file", flat + [f"{CASES}/no_such_file.tsv"], 2, "no such file"),
        ("clock tree good", clock + [f"{CASES}/clock_flat_good.tsv"], 0, "clock_report: PASS"),
        ("clock tree top insertion", clock + [f"{CASES}/clock_bad_insertion.tsv"], 1,
         "clock_insertion_top  top insertion_core 362.4 ps at SS against 350 ps"),
        ("clock tree skew between levels", clock + [f"{CASES}/clock_bad_skew_levels.tsv"], 1,
         "clock_skew_levels  u_lane0 skew_levels -112.6 ps at SS against 100 ps"),
        ("clock tree SRAM lead", clock + [f"{CASES}/clock_bad_sram_lead.tsv"], 1,
         "clock_sram_lead  g_bank[0].u_bank.u_ram.g_macro[0].u_macro/wclk leads its input registers by 47.9 ps"),
        ("clock tree lanes", ["scripts/clock_report.py", "--corners", "SS", f"{CASES}/clock_flat_good.tsv"], 2,
         "clk_core reaches registers in 1 lane instances, not 8"),
        ("clock tree lane good", lane + [f"{CASES}/clock_lane_good.tsv"], 0, "clock_report: PASS"),
        ("clock tree lane DFI insertion", lane + [f"{CASES}/clock_lane_bad_dfi.tsv"], 1,
         "clock_insertion_dfi  ecc_lane insertion_dfi 356.1 ps at SS against 350 ps"),
        ("clock tree unparsed figure", lane + [f"{CASES}/clock_unparsed.tsv"], 2, "value '32O.7' is not a number"),
        ("port clocks good", ports + [f"{CASES}/ports_good.tsv"], 0, "port_clocks: PASS"),
        ("port clocks offset", ports + [f"{CASES}/ports_bad_offset.tsv"], 1,
         "port_clock_offset_top  ctl0_rsp_data[1]: +50.0 ps from the mean at SS against 44.4 ps"),
        ("port clocks SRAM slew", ports + [f"{CASES}/ports_bad_slew.tsv"], 1,
         "clock_slew_top  top_macros clock pin slew 71.2 ps at SS against 60 ps"),
        ("port clocks count", ports + [f"{CASES}/ports_bad_count.tsv"], 2, "not the 5 judged"),
        ("port clocks missing mean", ports + [f"{CASES}/ports_missing_mean.tsv"], 2, "no mean row for clk_cfg"),
        ("port clocks missing corner", ["scripts/port_clocks.py", f"{CASES}/ports_good.tsv"], 2,
         "no session for func at TT"),
    ]


RUNS += timing_judge_runs()


def main():
    parser = argparse.ArgumentParser(
        usage="test_checks.py [--four-state]",
        description="Runs the floorplan, scan and cell mix checks on every case in tests/cases "
                    "and expects each bad case to fail for its own reason.")
    parser.add_argument("--four-state", action="store_true",
                        help="also run the four-state reset check on the RTL and on its stuck synchronizer case")
    args = parser.parse_args()
    runs = list(RUNS)
    if args.four_state:
        runs += FOUR_STATE
    os.chdir(ROOT)
    os.makedirs(BUILD, exist_ok=True)
    problems = []

    # generated cases match their generator
    fresh = os.path.join(BUILD, "cases")
    os.makedirs(fresh, exist_ok=True)
    result = subprocess.run([sys.executable, f"{CASES}/make_cases.py", "--out", fresh], capture_output=True, text=True)
    if result.returncode != 0:
        problems.append(f"make_cases.py failed: {result.stderr.strip()[-300:]}")
    else:
        for name in sorted(os.listdir(fresh)):
            committed = os.path.join(CASES, name)
            if not os.path.exists(committed) or not filecmp.cmp(committed, os.path.join(fresh, name), shallow=False):
                problems.append(f"{committed} differs from what make_cases.py writes")

    for name, command, code, text in runs:
        if command[0].endswith(".py"):
            command = [sys.executable] + command
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
        if result.returncode != code or text not in output:
            problems.append(f"{name}: expected exit {code} and '{text}', got exit {result.returncode}")
            print(f"FAIL {name}")
            print("     " + "\n     ".join(output.strip().splitlines()[-8:]))
        else:
            print(f"ok   {name}")

    for report, instance, cause in CLASSES:
        try:
            with open(report) as handle:
                rows = {row["instance"]: row for row in csv.DictReader(handle, delimiter="\t")}
        except OSError as error:
            problems.append(f"{report}: {error}")
            continue
        got = rows.get(instance, {}).get("cause")
        if got != cause:
            problems.append(f"{report}: {instance} classed {got}, expected {cause}")
            print(f"FAIL {instance} in {os.path.basename(report)} is {got}, not {cause}")
        else:
            print(f"ok   {instance} in {os.path.basename(report)} is {cause}")

    for problem in problems:
        print(f"  {problem}")
    total = len(runs) + len(CLASSES)
    if problems:
        print(f"test_checks: FAIL ({len(problems)} of {total} cases)")
        return 1
    print(f"test_checks: PASS ({total} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
