#!/usr/bin/env python3
# ==============================================================================
# signoff_inputs.py    libraries and files that a sign-off script loaded
# ==============================================================================
import argparse
import re
import shlex
import sys


def main():
    parser = argparse.ArgumentParser(description="Prints one setting of a sign-off session script.")
    parser.add_argument("script")
    parser.add_argument("name", help="setting of the script's ::so namespace, such as libs or spef")
    args = parser.parse_args()

    with open(args.script) as stream:
        text = stream.read()
    match = re.search(r'^set ::so::%s (.*)$' % re.escape(args.name), text, re.M)
    if not match:
        print(f"{args.script} sets no ::so::{args.name}", file=sys.stderr)
        sys.exit(1)
    value = match.group(1).strip()
    if value.startswith("[list ") and value.endswith("]"):
        value = value[len("[list "):-1]
    words = shlex.split(value)
    if not words:
        print(f"::so::{args.name} of {args.script} is empty", file=sys.stderr)
        sys.exit(1)
    print(" ".join(words))


if __name__ == "__main__":
    main()
