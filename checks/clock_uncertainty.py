import fnmatch
import sys
import tomllib

# The first [[timing.clock]] entry that names the clock and the mode binds, as in the sign-off
# configuration. Prints the hold and setup uncertainty in ps.
limits_path, clock, mode = sys.argv[1:4]
for entry in tomllib.load(open(limits_path, "rb"))["timing"]["clock"]:
    if any(fnmatch.fnmatchcase(clock, name) for name in entry["name"]) and mode in entry.get("modes", [mode]):
        hold, setup = entry["uncertainty_ns"]
        print(f"{1000 * hold:g} {1000 * setup:g}")
        sys.exit(0)
sys.exit(f"{limits_path} has no uncertainty for {clock} in {mode}")
