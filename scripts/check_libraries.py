#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_libraries.py : one standard-cell Liberty revision everywhere
# ------------------------------------------------------------------------------
"""Hold the sign-off's corners and the kit's files to the flow's named revision.

The flow names the standard-cell Liberty folder and revision once
(STDCELL_LIB_DIR, STDCELL_LIB_REVISION in flow/flow.mk). Every corner of the
sign-off configuration must read that folder's file of its own name, and each
of those files must carry the named revision.
"""

import argparse
import os
import re
import sys
import tempfile
import tomllib

REVISION = re.compile(r'^\s*revision\s*:\s*"\$Revision:\s*([^ $]+)\s*\$"\s*;', re.MULTILINE)


def load_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    corners = {}
    names = []
    folder = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    for include in config.get("include", []):
        with open(os.path.join(folder, include), "rb") as handle:
            included = tomllib.load(handle)
        names += [corner["name"] for corner in included.get("corner", [])]
    for corner in config.get("corner", []):
        names.append(corner["name"])
        if "lib" in corner:
            corners.setdefault(corner["name"], []).extend(corner["lib"])
    return sorted(set(names)), corners


def file_revision(path):
    with open(path, errors="replace") as handle:
        head = handle.read(8192)
    match = REVISION.search(head)
    return match.group(1) if match else None


def check(config_path, folder, revision):
    names, corners = load_config(config_path)
    failures = []
    if not names:
        failures.append(f"{config_path}: no corner is named")
    for name in names:
        expected = os.path.realpath(os.path.join(folder, f"sg13g2_stdcell_{name}.lib"))
        given = [os.path.realpath(os.path.expandvars(lib)) for lib in corners.get(name, [])]
        if given != [expected]:
            failures.append(f"{name}: the sign-off reads {given or 'the default library'}, not {expected}")
            continue
        if not os.path.isfile(expected):
            failures.append(f"{name}: {expected} does not exist")
            continue
        found = file_revision(expected)
        if found != revision:
            failures.append(f"{name}: {expected} is revision {found}, not {revision}")
            continue
        print(f"libraries: {name:<18} {expected}  revision {found}")
    for failure in failures:
        print(f"libraries: {failure}")
    return not failures


def bad_input(config_path, folder, revision):
    """A copy whose slow corner reads the flow platform's library must fail."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
    with open(config_path) as handle:
        text = handle.read()
    changed = text.replace("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
                           f"{platform}/sg13g2_stdcell_slow_1p08V_125C.lib")
    if changed == text:
        print("libraries: FAIL: the bad input could not be made")
        return False
    with tempfile.TemporaryDirectory() as scratch:
        os.makedirs(os.path.join(scratch, "signoff"))
        copy = os.path.join(scratch, "signoff", os.path.basename(config_path))
        with open(copy, "w") as handle:
            handle.write(changed)
        folder_of_config = os.path.dirname(os.path.abspath(config_path))
        for name in os.listdir(folder_of_config):
            if name.endswith(".toml") and name != os.path.basename(config_path):
                with open(os.path.join(folder_of_config, name)) as source, \
                        open(os.path.join(scratch, "signoff", name), "w") as target:
                    target.write(source.read())
        failed = not check(copy, folder, revision)
    print("libraries: PASS: the platform's library fails" if failed else
          "libraries: FAIL: the platform's library was not caught")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config")
    parser.add_argument("--bad-input", action="store_true")
    args = parser.parse_args()
    folder = os.environ["STDCELL_LIB_DIR"]
    revision = os.environ["STDCELL_LIB_REVISION"]
    if args.bad_input:
        return 0 if bad_input(args.config, folder, revision) else 1
    passed = check(args.config, folder, revision)
    print("libraries: PASS" if passed else "libraries: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
