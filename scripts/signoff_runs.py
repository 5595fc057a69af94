import os
import subprocess
import tomllib
from pathlib import Path

# partition and top of each speed grade, both signed off from one layout
GRADES = {"120": ("corr", "brachium"), "140": ("corr-140", "brachium-140")}
LEVELS = [level for pair in GRADES.values() for level in pair]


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
