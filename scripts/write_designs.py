#!/usr/bin/env python3
"""Write designs/*.json for sign-off from the RTL file lists."""
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RUNS = ["workload", "random_quadrants", "lines", "drain", "banks", "registers",
        "reset_core", "reset_axil", "reset_both", "stalls", "collisions"]
RANDOM_START = "+seed=3 +verilator+rand+reset+2 +verilator+seed+3"
# ECO 1 reads the patched copy of the sources that make eco-src writes, ECO 2 the one of make eco2-src
ECO_SOURCES = "build/eco1/src"
ECO2_SOURCES = "build/eco2/src"


def listed(name):
    lines = (ROOT / name).read_text().split()
    return [line for line in lines if line.strip()]


def plusargs(extra=""):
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


def design(top, kit, files, bench_files, instance=None, period=8.333, cases="tests/cases"):
    extra = "" if cases == "tests/cases" else f" +cases={cases}/"
    bench = {"top": "edu_tb", "files": bench_files, "inc": [], "data": [cases],
             "seconds": 40, "plusargs": plusargs(extra), "timescale": "1ns/1ps"}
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
        "model": "model/edu_model.py",
        "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist" if kit == "ihp" else "sky130_sram_2kbyte_1rw1r_32x512_8"],
        "platform": "ihp-sg13g2" if kit == "ihp" else "sky130hd",
        "flow": {"config": "Makefile", "sdc": []},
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
    out = {}
    for kit in ("ihp", "sky130"):
        kit_files = listed(f"rtl/{kit}/files.f")
        name = "edu_top" if kit == "ihp" else "edu_top_sky130"
        sdc_dir = "constraints" if kit == "ihp" else "constraints/sky130"
        doc = design("edu_top", kit, kit_files + quad + top, ["tb/edu_tb.sv"],
                     period=8.333 if kit == "ihp" else 11.764)
        doc["flow"]["sdc"] = [f"{sdc_dir}/edu_top.func.sdc"]
        out[name] = doc
        # The partition is not touched by the ECO, and keeps its release sources
        patched = kit_files + quad + [f"{ECO_SOURCES}/{path}" for path in top]
        eco = design("edu_top", kit, patched, [f"{ECO_SOURCES}/tb/edu_tb.sv"],
                     period=8.333 if kit == "ihp" else 11.764, cases=f"{ECO_SOURCES}/tests/cases")
        eco["flow"]["sdc"] = [f"{sdc_dir}/edu_top.func.sdc"]
        out[name.replace("edu_top", "edu_top_eco1") if kit == "ihp" else "edu_top_sky130_eco1"] = eco
    quad_doc = design("edu_quad", "ihp", listed("rtl/ihp/files.f") + quad, top + ["tb/edu_tb.sv"],
                      instance="dut.u_quad0")
    quad_doc["flow"]["sdc"] = ["constraints/edu_quad.func.sdc"]
    out["edu_quad"] = quad_doc
    # The compact derivative takes every source from the patched copy, the sources of release 1.1
    ihp = [f"{ECO_SOURCES}/{path}" for path in listed("rtl/ihp/files.f")]
    copied_quad = [f"{ECO_SOURCES}/{path}" for path in quad]
    copied_top = [f"{ECO_SOURCES}/{path}" for path in top]
    bench = [f"{ECO_SOURCES}/tb/edu_tb.sv"]
    cases = f"{ECO_SOURCES}/tests/cases"
    compact_quad = design("edu_quad", "ihp", ihp + copied_quad, copied_top + bench,
                          instance="dut.u_quad0", cases=cases)
    compact_quad["flow"]["sdc"] = ["constraints/edu_quad.func.sdc"]
    out["edu_quad_compact"] = compact_quad
    compact_top = design("edu_top", "ihp", ihp + copied_quad + copied_top, bench, cases=cases)
    compact_top["flow"]["sdc"] = ["constraints/edu_top.func.sdc"]
    out["edu_top_compact"] = compact_top
    # ECO 2 takes every source from its own copy, on both kits
    for kit in ("ihp", "sky130"):
        files = [f"{ECO2_SOURCES}/{path}" for path in listed(f"rtl/{kit}/files.f") + quad + top]
        eco2 = design("edu_top", kit, files, [f"{ECO2_SOURCES}/tb/edu_tb.sv"],
                      period=8.333 if kit == "ihp" else 11.764, cases=f"{ECO2_SOURCES}/tests/cases")
        eco2["flow"]["sdc"] = ["constraints/edu_top.func.sdc" if kit == "ihp" else "constraints/sky130/edu_top.func.sdc"]
        out["edu_top_compact_eco2" if kit == "ihp" else "edu_top_sky130_eco2"] = eco2
    check = "--check" in sys.argv
    stale = []
    for name, doc in out.items():
        path = ROOT / "designs" / f"{name}.json"
        text = json.dumps(doc, indent=2) + "\n"
        if check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path.relative_to(ROOT)))
        else:
            path.write_text(text)
    if stale:
        print("stale: " + " ".join(stale) + " (run scripts/write_designs.py)")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
