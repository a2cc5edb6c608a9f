#!/usr/bin/env python3
"""Copy of the RTL with two more register stages on the event path, for the latency check's bad case."""

import argparse
import re
import shutil
import sys
from pathlib import Path

# Fields of each stage: name, width of one lane
EVENT_FIELDS = [("element", "[5:0]"), ("amp", "[89:0]"), ("pixel", "[6:0]"), ("half", "")]
UPDATE_FIELDS = [("dest", "[1:0]"), ("beam", "[3:0]"), ("pixel", "[6:0]"), ("half", ""), ("inc", "[4:0]")]


def stage(prefix, fields, suffix, upstream_is_renamed, title):
    """A valid/ready register per lane between PREFIX_* and PREFIX_*_SUFFIX."""
    renamed = {name: f"{prefix}_{name}_{suffix}" for name in ["valid", "ready"] + [field for field, _ in fields]}
    plain = {name: f"{prefix}_{name}" for name in renamed}
    source, sink = (renamed, plain) if upstream_is_renamed else (plain, renamed)
    lines = [f"  // {title}"]
    lines += [f"  logic [3:0]{width:<8} {renamed[name]};" for name, width in [("valid", ""), ("ready", "")] + fields]
    lines += [
        "",
        f"  assign {source['ready']} = ~{sink['valid']} | {sink['ready']};",
        "",
        "  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin",
        "    if (!core_rst_n_sync) begin",
        f"      {sink['valid']} <= '0;",
        "    end else begin",
        "      for (int lane = 0; lane < 4; lane++) begin",
        f"        if ({source['ready']}[lane]) begin",
        f"          {sink['valid']}[lane] <= {source['valid']}[lane];",
        "        end",
        "      end",
        "    end",
        "  end",
        "",
        "  always_ff @(posedge core_clk) begin",
        "    for (int lane = 0; lane < 4; lane++) begin",
        f"      if ({source['ready']}[lane] && {source['valid']}[lane]) begin",
    ]
    lines += [f"        {sink[field]}[lane] <= {source[field]}[lane];" for field, _ in fields]
    lines += ["      end", "    end", "  end", "", ""]
    return "\n".join(lines)


def rename_ports(text, instance, prefix, names, suffix):
    """Connect the named ports of one instance to the renamed signals."""
    match = re.search(rf"^  \w+ {instance} \(\n.*?^  \);\n", text, re.M | re.S)
    if not match:
        sys.exit(f"stage_event_path: no instance {instance} in edu_top")
    block = match.group(0)
    for name in names:
        pattern = rf"(\.{prefix}_{name}\s*)\({prefix}_{name}\)"
        block, count = re.subn(pattern, rf"\1({prefix}_{name}_{suffix})", block)
        if count != 1:
            sys.exit(f"stage_event_path: {instance} connects {prefix}_{name} {count} times, not once")
    return text[:match.start()] + block + text[match.end():], match.start()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL folder to copy")
    parser.add_argument("--output", required=True, help="folder of the copy, replaced")
    args = parser.parse_args()

    output = Path(args.output)
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(args.rtl, output)
    top = output / "top" / "edu_top.sv"
    text = top.read_text()

    # Ingress to partitions: the ingress drives the *_early signals
    event_names = ["valid", "ready"] + [field for field, _ in EVENT_FIELDS]
    text, place = rename_ports(text, "u_ingress", "evt", event_names, "early")
    text = text[:place] + stage("evt", EVENT_FIELDS, "early", True,
                                "One more register between the ingress and the partitions") + text[place:]

    # Partitions to crossbar: the crossbar takes the *_late signals
    update_names = ["valid", "ready"] + [field for field, _ in UPDATE_FIELDS]
    text, place = rename_ports(text, "u_crossbar", "xo", update_names, "late")
    text = text[:place] + stage("xo", UPDATE_FIELDS, "late", False,
                                "One more register between the partitions and the crossbar") + text[place:]

    top.write_text(text)
    print(f"{top}: one more register stage on evt and on xo")


if __name__ == "__main__":
    main()
