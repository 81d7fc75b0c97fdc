#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import subprocess
import sys


def portable(text, roots):
    # the build folder and the checkout may sit anywhere, so their paths are
    # hashed by name only
    for root, label in roots:
        text = text.replace(root + "/", label + "/")
    return text


def digest(inputs, settings, roots):
    total = hashlib.sha256()
    for name in inputs:
        path = pathlib.Path(name)
        total.update(portable(str(path.absolute()), roots).encode() + b"\0")
        if path.is_dir():
            files = sorted(item for item in path.rglob("*") if item.is_file() and "__pycache__" not in item.parts)
        else:
            files = [path]
        for item in files:
            if item != path:
                total.update(str(item.relative_to(path)).encode() + b"\0")
            total.update(item.read_bytes())
    for setting in settings:
        total.update(portable(setting, roots).encode() + b"\0")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()

    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    missing = [name for name in options.input if not pathlib.Path(name).exists()]
    if missing:
        sys.exit(f"stage {options.stamp}: missing input {' '.join(missing)}")

    stamp = pathlib.Path(options.stamp)
    roots = [(str(pathlib.Path(options.build).absolute()), "<build>"), (str(pathlib.Path.cwd()), "<checkout>")]
    wanted = digest(options.input, options.setting, roots)
    if stamp.exists() and stamp.read_text().strip() == wanted:
        print(f"{stamp.stem}: inputs unchanged, stage kept")
        return

    stamp.unlink(missing_ok=True)
    done = subprocess.run(command)
    if done.returncode:
        sys.exit(done.returncode)
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted + "\n")


if __name__ == "__main__":
    main()
