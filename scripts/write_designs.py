#!/usr/bin/env python3
"""Write designs/*.json for sign-off from the RTL file lists."""
import json
import pathlib
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
RUNS = ["workload", "random_quadrants", "lines", "drain", "banks", "registers",
        "reset_core", "reset_axil", "reset_both", "stalls", "collisions"]
RANDOM_START = "+seed=3 +verilator+rand+reset+2 +verilator+seed+3"
# The design comes from rtl/. Its testbench, model and cases are release 5.1's, from the copy
# that make eco3-src writes with the bench, model and cases patches of the three ECOs.
BENCH_SOURCES = "build/eco3/src"


def listed(name):
    lines = (ROOT / name).read_text().split()
    return [line for line in lines if line.strip()]


def plusargs(cases):
    extra = f" +cases={cases}/"
    args = []
    for run in RUNS:
        if run == "reset_both":
            args.append(f"+test={run} {RANDOM_START}{extra}")
        elif run == "stalls":
            args.append(f"+test={run} +seed=2{extra}")
        else:
            args.append(f"+test={run}{extra}")
    args.append(f"+test=reset_axil +axil_period_ns=5{extra}")
    return args


def core_period(level):
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
    return next(clock["period_ns"] for clock in limits["timing"]["clock"] if clock["name"] == "core_clk")


def design(top, kit, files, bench_files, sdc, period, instance=None):
    cases = f"{BENCH_SOURCES}/tests/cases"
    bench = {"top": "edu_tb", "files": bench_files, "inc": [], "data": [cases],
             "seconds": 40, "plusargs": plusargs(cases), "timescale": "1ns/1ps"}
    if instance:
        bench["instance"] = instance
    clocks = [{"port": "core_clk", "period_ns": period, "target_ns": period}]
    if top == "edu_top":
        clocks.append({"port": "axil_clk", "period_ns": 16.666, "target_ns": 16.666})
    doc = {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": {"port": "core_rst_n" if top == "edu_top" else "rst_n", "active": "low", "sync": False},
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": f"{BENCH_SOURCES}/model/edu_model.py",
        "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist" if kit == "ihp" else "sky130_sram_2kbyte_1rw1r_32x512_8"],
        "platform": "ihp-sg13g2" if kit == "ihp" else "sky130hd",
        "flow": {"config": "Makefile", "sdc": [sdc]},
        "goal": {"figure": "bench_events_per_kcycle", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    if top == "edu_top":
        if kit == "ihp":
            doc["macros"].append("edu_quad")
        doc["more_resets"] = [{"port": "axil_rst_n", "active": "low", "sync": False}]
    return doc


def main():
    quad = listed("rtl/quad/files.f")
    top = listed("rtl/top/files.f")
    bench = [f"{BENCH_SOURCES}/tb/edu_tb.sv"]
    out = {}

    # The partition is tested where it stands, in the top's testbench
    out["edu_quad_hs"] = design("edu_quad", "ihp", listed("rtl/ihp/files.f") + quad, top + bench,
                                "constraints/edu_quad.func.sdc", core_period("edu_quad_hs"), instance="dut.u_quad0")
    out["edu_top_hs"] = design("edu_top", "ihp", listed("rtl/ihp/files.f") + quad + top, bench,
                               "constraints/edu_top.func.sdc", core_period("edu_top_hs"))
    # Release 5.0: the same design on the smaller outline
    out["edu_quad_dense"] = design("edu_quad", "ihp", listed("rtl/ihp/files.f") + quad, top + bench,
                                   "constraints/edu_quad.func.sdc", core_period("edu_quad_dense"), instance="dut.u_quad0")
    out["edu_top_dense"] = design("edu_top", "ihp", listed("rtl/ihp/files.f") + quad + top, bench,
                                  "constraints/edu_top.func.sdc", core_period("edu_top_dense"))
    out["edu_top_sky130_hs"] = design("edu_top", "sky130", listed("rtl/sky130/files.f") + quad + top, bench,
                                      "constraints/sky130/edu_top.func.sdc", core_period("edu_top_sky130_hs"))

    check = "--check" in sys.argv
    (ROOT / "designs").mkdir(exist_ok=True)
    stale = []
    for name, doc in out.items():
        path = ROOT / "designs" / f"{name}.json"
        text = json.dumps(doc, indent=2) + "\n"
        if check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path.relative_to(ROOT)))
        else:
            path.write_text(text)
    # A design file that no level writes is left from a release that is built from its own commit
    extra = sorted(f"designs/{path.name}" for path in (ROOT / "designs").glob("*.json") if path.stem not in out)
    if stale:
        print("stale: " + " ".join(stale) + " (run scripts/write_designs.py)")
    if extra:
        print("no level writes " + " ".join(extra))
    return 1 if stale or extra else 0


if __name__ == "__main__":
    sys.exit(main())
