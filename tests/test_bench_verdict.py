# ------------------------------------------------------------------------------
# test_bench_verdict.py : verdict of testbench runs in the own checks
# ------------------------------------------------------------------------------

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
os.environ.setdefault("STDCELL_LIB_DIR", "")

import netlist_sim

HELD = "BENCH FAIL at 1169450.0 ns (workload): case workload: f000004c = 4a460500, model expects 4a460400"
OTHER = "BENCH FAIL at 630350.0 ns (cases): case spill_fill_d8: 10000000 = 00002016, model expects 00002017"


def run_log(misses, verdict):
    lines = ["SIGNOFF clock clk 10.000000 1"] + misses + [f"checks 120, failures {len(misses)}", verdict,
                                                       "- Verilator: $finish at 1ms"]
    return "\n".join(lines) + "\n"


def test_pass():
    assert netlist_sim.bench_verdict(0, run_log([], "BENCH PASS")) == (True, "")


def test_held_chip_id_word_alone():
    passed, note = netlist_sim.bench_verdict(0, run_log([HELD], "BENCH FAIL"))
    assert passed and "CHIP_ID" in note


def test_another_miss_fails():
    assert netlist_sim.bench_verdict(0, run_log([HELD, OTHER], "BENCH FAIL"))[0] is False


def test_a_second_chip_id_miss_in_one_case_fails():
    assert netlist_sim.bench_verdict(0, run_log([HELD, HELD], "BENCH FAIL"))[0] is False


def test_watchdog_fails():
    watchdog = "BENCH FAIL at 8000000.0 ns (resets): watchdog expired after 8000 us"
    assert netlist_sim.bench_verdict(0, run_log([HELD], "BENCH FAIL") + watchdog + "\nBENCH FAIL\n")[0] is False


def test_crash_fails():
    assert netlist_sim.bench_verdict(1, run_log([HELD], "BENCH FAIL"))[0] is False
