#!/usr/bin/env python3
import sys
import tomllib


# the mode's constraint files, from the configuration or else from the files it includes
def mode_sdc(path, mode):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    found = [entry["sdc"] for entry in config.get("mode", []) if entry.get("name") == mode]
    if found:
        return found
    include = config.get("include", [])
    for name in [include] if isinstance(include, str) else include:
        found += mode_sdc(name, mode)
    return found


config, mode = sys.argv[1], sys.argv[2]
files = mode_sdc(config, mode)
if len(files) != 1:
    sys.exit(f"signoff_sdc: {config} gives mode {mode} {len(files)} times")
print(" ".join(files[0]))
