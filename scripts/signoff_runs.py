import json
import os
import subprocess
import tomllib
from pathlib import Path


# partition and top of each speed grade, both signed off from one layout
def top_grades(top="brachium"):
    return {"120": ("corr", top), "140": ("corr-140", f"{top}-140")}


def top_levels(top="brachium"):
    return [level for pair in top_grades(top).values() for level in pair]


# the first clock of the level's limits, core_clk
def grade_period(level):
    limits = tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())
    return float(limits["timing"]["clock"][0]["period_ns"])


# Only runs started from this project folder count: runs of other checkouts on
# the same machine neither read nor write this build.
def other_runs():
    found = subprocess.run(["pgrep", "-f", "signoff run"], stdout=subprocess.PIPE, text=True)
    here = Path.cwd().resolve()
    running = []
    for word in found.stdout.split():
        try:
            folder = Path(os.readlink(f"/proc/{word}/cwd")).resolve()
        except OSError:
            continue
        if folder == here:
            running.append(word)
    return running


# A level's configuration with every file it includes. Included files add up
# as sign-off reads them: lists are joined and the first value of a key
# stands. An include that names an entry of [vars] takes that entry's value.
def config(path, values=None, seen=None):
    path = Path(path)
    seen = set() if seen is None else seen
    if path in seen:
        raise ValueError(f"{path} is included twice")
    seen.add(path)
    data = tomllib.loads(path.read_text())
    values = {**data.get("vars", {}), **(values or {})}
    includes = data.pop("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        for key, value in values.items():
            name = name.replace(f"${key}", str(value))
        if "$" in name:
            raise ValueError(f"{path} includes {name}, which no entry of [vars] names")
        merge(data, config(name, values, seen))
    return data


def merge(data, more):
    for key, value in more.items():
        if key not in data:
            data[key] = value
        elif isinstance(data[key], list) and isinstance(value, list):
            data[key] = data[key] + value
        elif isinstance(data[key], dict) and isinstance(value, dict):
            merge(data[key], value)


# the design file and the SRAM models that the level's benches read, and its
# extra benches
def level_sources(level):
    path = Path(f"signoff/{level}.toml")
    data = config(path)
    if "design" not in data:
        raise ValueError(f"{path} names no design file")
    design = json.loads(Path(data["design"]).read_text())
    models = [macro["model"] for macro in data.get("macro", []) if "model" in macro]
    return data["design"], design, models, data.get("extra_bench", [])
