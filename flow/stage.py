#!/usr/bin/env python3
# ============================================================================
# stage.py : runs flow steps whose inputs changed in content
# ============================================================================

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys

import yaml

# step: (stage, inputs, outputs)
STEPS = {
    "1_synth": ("synth", ["1_2_yosys.v", "1_2_yosys.sdc"], ["1_synth.odb", "1_synth.sdc"]),
    "2_1_floorplan": ("floorplan", ["1_synth.odb", "1_synth.sdc"],
                      ["2_1_floorplan.odb", "2_1_floorplan.sdc"]),
    "2_2_floorplan_macro": ("floorplan", ["2_1_floorplan.odb", "2_1_floorplan.sdc"],
                            ["2_2_floorplan_macro.odb"]),
    "2_3_floorplan_tapcell": ("floorplan", ["2_2_floorplan_macro.odb"],
                              ["2_3_floorplan_tapcell.odb"]),
    "2_4_floorplan_pdn": ("floorplan", ["2_3_floorplan_tapcell.odb"],
                          ["2_4_floorplan_pdn.odb"]),
    "2_floorplan": ("copy", ["2_4_floorplan_pdn.odb"], ["2_floorplan.odb"]),
    "2_floorplan.sdc": ("copy", ["2_1_floorplan.sdc"], ["2_floorplan.sdc"]),
    "3_1_place_gp_skip_io": ("place", ["2_floorplan.odb", "2_floorplan.sdc"],
                             ["3_1_place_gp_skip_io.odb"]),
    "3_2_place_iop": ("place", ["3_1_place_gp_skip_io.odb"], ["3_2_place_iop.odb"]),
    "3_3_place_gp": ("place", ["3_2_place_iop.odb", "2_floorplan.sdc"], ["3_3_place_gp.odb"]),
    "3_4_place_resized": ("place", ["3_3_place_gp.odb", "2_floorplan.sdc"],
                          ["3_4_place_resized.odb"]),
    "3_5_place_dp": ("place", ["3_4_place_resized.odb", "2_floorplan.sdc"], ["3_5_place_dp.odb"]),
    "3_place": ("copy", ["3_5_place_dp.odb"], ["3_place.odb"]),
    "3_place.sdc": ("copy", ["2_floorplan.sdc"], ["3_place.sdc"]),
    "4_1_cts": ("cts", ["3_place.odb", "3_place.sdc"], ["4_1_cts.odb", "4_cts.sdc"]),
    "4_cts": ("copy", ["4_1_cts.odb"], ["4_cts.odb"]),
    "5_1_grt": ("grt", ["4_cts.odb", "4_cts.sdc"], ["5_1_grt.odb", "5_1_grt.sdc"]),
    "5_2_route": ("route", ["5_1_grt.odb", "5_1_grt.sdc"], ["5_2_route.odb"]),
    "5_3_fillcell": ("route", ["5_2_route.odb"], ["5_3_fillcell.odb"]),
    "5_route": ("copy", ["5_3_fillcell.odb"], ["5_route.odb"]),
    "5_route.sdc": ("copy", ["5_1_grt.sdc"], ["5_route.sdc"]),
    "6_1_fill": ("final", ["5_route.odb", "5_route.sdc"], ["6_1_fill.odb"]),
    "6_1_fill.sdc": ("copy", ["5_route.sdc"], ["6_1_fill.sdc"]),
    "6_final.sdc": ("copy", ["5_route.sdc"], ["6_final.sdc"]),
    "6_report": ("final", ["6_1_fill.odb", "6_1_fill.sdc"],
                 ["6_final.odb", "6_final.def", "6_final.v", "6_final.spef"]),
    "gds": ("final", ["6_final.def"], ["6_final.gds"]),
}

# Settings of this flow's own, by the stage whose hook reads them.
OWN_STAGES = {"POST_CTS_SDC": ["cts"], "ROUTED_HOLD_MARGIN": ["route"], "ROUTED_CLOCK_SKEW": ["route"],
              "METAL_FILL_TCL": ["route"], "METAL_FILL_RULES": ["route"], "METAL_FILL_CLOCK_SPACE": ["route"],
              "SPARE_CELLS_TCL": ["floorplan"], "SPARE_RADIUS": ["floorplan"]}

# Settings that name places or tools, not content.
IGNORED = re.compile(r"^(PNR_.*|RESULTS_.*|DESIGN_CONFIG|SDC_FILE_CLOCK_PERIOD|WORK_HOME|RESULTS_DIR|LOG_DIR|REPORTS_DIR|OBJECTS_DIR|FLOW_HOME|"
                     r"SCRIPTS_DIR|UTILS_DIR|PLATFORM_HOME|DESIGN_HOME|NUM_CORES|"
                     r"OPENROAD_.*|YOSYS_.*|KLAYOUT_CMD|TIME_CMD|PYTHON_EXE|.*_EXE|GDS_FINAL_FILE|GDS_MERGED_FILE)$")


def file_digest(path, cache={}):
    if path not in cache:
        sha = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
        cache[path] = sha.hexdigest()
    return cache[path]


def read_settings(vars_file):
    settings = {}
    with open(vars_file) as handle:
        for line in handle:
            match = re.match(r"export (\w+)=(.*)$", line.strip())
            if not match:
                continue
            words = shlex.split(match.group(2)) if match.group(2) else [""]
            settings[match.group(1)] = " ".join(words)
    if not settings:
        sys.exit(f"stage: no settings in {vars_file}")
    return settings


def stage_settings(settings, stage, variables):
    chosen = {}
    for name, value in settings.items():
        if IGNORED.match(name):
            continue
        stages = OWN_STAGES.get(name) or (variables.get(name) or {}).get("stages")
        if stages and stage not in stages and "All stages" not in stages:
            continue
        chosen[name] = value
    return chosen


# Paths are written by the place they are in, so that a moved checkout or
# installation keeps its stamps. The build folder is tried before the
# checkout that holds it, and a link is known by its target too.
def place_table(flow_home, pdk_root):
    repo = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    roots = [(os.path.join(repo, "build"), "build"), (repo, "."),
             (flow_home, "${FLOW_HOME}"), (pdk_root, "${PDK_ROOT}")]
    table = {}
    for root, name in roots:
        for place in (os.path.normpath(root), os.path.realpath(root)):
            table.setdefault(place, name)
    return sorted(table.items(), key=lambda item: len(item[0]), reverse=True)


def placed(path, places):
    for root, name in places:
        if path == root or path.startswith(root.rstrip(os.sep) + os.sep):
            rest = os.path.relpath(path, root)
            return name if rest == "." else os.path.normpath(os.path.join(name, rest))
    return path


def step_inputs(step, results, settings, variables, homes, places):
    stage, inputs, _ = STEPS[step]
    lines = []
    for name in inputs:
        path = os.path.join(results, name)
        if not os.path.isfile(path):
            sys.exit(f"stage: {step} needs {path}, which is missing")
        lines.append(f"input {name} {file_digest(path)}")
    if stage != "copy":
        for name, value in sorted(stage_settings(settings, stage, variables).items()):
            words = [re.sub(r"\$\{(\w+)\}", lambda match: homes.get(match.group(1), match.group(0)), word)
                     for word in value.split()]
            written = [placed(os.path.abspath(word), places) if os.path.isabs(word) else word
                       for word in words]
            lines.append(f"set {name}={' '.join(written)}")
            for word, text in zip(words, written):
                if os.path.isfile(word):
                    lines.append(f"file {text} {file_digest(word)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Runs the flow steps whose inputs changed.")
    parser.add_argument("--results", required=True)
    parser.add_argument("--vars", required=True, help="vars.sh written by the flow")
    parser.add_argument("--variables", required=True, help="the flow's variables.yaml")
    parser.add_argument("--run", required=True, help="command that runs one step, {step} replaced")
    parser.add_argument("--flow-home", required=True, help="the flow's installation")
    parser.add_argument("--pdk-root", required=True)
    parser.add_argument("steps", nargs="+")
    args = parser.parse_args()

    settings = read_settings(args.vars)
    with open(args.variables) as handle:
        variables = yaml.safe_load(handle)
    homes = {"FLOW_HOME": os.path.abspath(args.flow_home), "PDK_ROOT": os.path.abspath(args.pdk_root)}
    places = place_table(homes["FLOW_HOME"], homes["PDK_ROOT"])

    for step in args.steps:
        if step not in STEPS:
            sys.exit(f"stage: unknown step {step}")
        lines = step_inputs(step, args.results, settings, variables, homes, places)
        stamp = os.path.join(args.results, f"{step}.inputs")
        outputs = [os.path.join(args.results, name) for name in STEPS[step][2]]
        previous = open(stamp).read().splitlines() if os.path.isfile(stamp) else []
        if previous == lines and all(os.path.isfile(path) for path in outputs):
            print(f"stage: {step} unchanged")
            continue

        changed = sorted({line.split("=")[0].split()[1] for line in set(lines) ^ set(previous)})
        reason = f"changed: {', '.join(changed)[:300]}" if previous else "first run"
        print(f"stage: {step} runs ({reason})", flush=True)
        if os.path.isfile(stamp):
            os.remove(stamp)
        result = subprocess.run(args.run.format(step=step), shell=True)
        missing = [path for path in outputs if not os.path.isfile(path)]
        if result.returncode != 0 or missing:
            sys.exit(f"stage: {step} failed (exit {result.returncode}, missing {missing})")
        with open(stamp, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
