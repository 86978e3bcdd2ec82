#!/usr/bin/env python3
"""Print the variables of one mode of a sign-off configuration as NAME=VALUE words.

Usage: signoff_mode_vars.py CONFIG MODE
"""

import sys
import tomllib


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    path, mode = sys.argv[1:]
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    for entry in config.get("mode", []):
        if entry.get("name") == mode:
            settings = entry.get("vars", {})
            if not settings:
                print(f"{path}: mode {mode} has no variables", file=sys.stderr)
                return 1
            print(" ".join(f"{name}={value}" for name, value in settings.items()))
            return 0
    print(f"{path}: no mode {mode}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
