#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys


def fail(message):
    sys.exit(f"views_manifest: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    try:
        result = subprocess.run(["git", *words], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(words)} failed: {error}")
    return result.stdout


def pair(text):
    key, _, value = text.partition("=")
    if not key:
        raise argparse.ArgumentTypeError(f"expected NAME=VALUE, got '{text}'")
    return key, value or key


# SIGN-OFF MATCH
# Every file named here must be the one sign-off read, so that the handed-off
# parasitics belong to the layout beside them.

def check(args):
    with open(args.report) as stream:
        inputs = json.load(stream).get("inputs")
    if not isinstance(inputs, dict):
        fail(f"{args.report} lists no inputs")
    stale = []
    for key, path in args.files:
        if not os.path.isfile(path):
            stale.append(f"{path}: missing")
        elif key not in inputs:
            stale.append(f"{key}: not among the inputs of {args.report}")
        elif sha256(path) != inputs[key]:
            stale.append(f"{path}: differs from the {key} that sign-off read")
    if stale:
        fail("not the files that sign-off read, so it must run again first:\n  " + "\n  ".join(stale))


# MANIFEST

def write(args):
    entries = {}
    for output, source in args.copy:
        entries[output] = (source, None)
    for output, source in args.wrote:
        entries[output] = (source, None)
    for output, folder in args.signoff:
        if output not in entries:
            fail(f"sign-off folder given for {output}, which is not listed")
        entries[output] = (entries[output][0], folder)

    found = set()
    for root, _, names in os.walk(args.dir):
        for name in names:
            found.add(os.path.relpath(os.path.join(root, name), args.dir))
    found.discard("manifest.txt")
    missing = sorted(set(entries) - found)
    unlisted = sorted(found - set(entries))
    if missing or unlisted:
        fail(f"missing {missing or 'none'}, unlisted {unlisted or 'none'} in {args.dir}")

    commit = git("rev-parse", "HEAD").strip()
    if git("status", "--porcelain").strip():
        commit += "-dirty"

    rows = []
    digests = {}
    for output in sorted(entries):
        path = os.path.join(args.dir, output)
        size = os.path.getsize(path)
        if size == 0:
            fail(f"{output} is empty")
        digest = sha256(path)
        digests[output] = digest
        source, folder = entries[output]
        run = commit if folder is None else f"{commit}, sign-off {folder}"
        rows.append((output, str(size), digest, source, run))

    # One session per corner keeps the corners apart. Identical views of two
    # corners mean that one corner was timed for both.
    libraries = {}
    for output, digest in digests.items():
        if output.endswith(".lib"):
            libraries.setdefault(digest, []).append(output)
    for same in libraries.values():
        if len(same) > 1:
            fail(f"identical timing views: {', '.join(sorted(same))}")

    verdicts = []
    for folder in sorted({folder for _, folder in entries.values() if folder}):
        with open(os.path.join(folder, "report.json")) as stream:
            verdicts.append(f"# sign-off {folder}: {json.load(stream).get('verdict', 'no verdict')}")

    with open(os.path.join(args.dir, "manifest.txt"), "w") as stream:
        stream.write(f"# Hand-off views, revision {args.revision}, commit {commit}\n")
        stream.writelines(line + "\n" for line in verdicts)
        stream.write("file\tbytes\tsha256\tsource\trun\n")
        stream.writelines("\t".join(row) + "\n" for row in rows)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

checking = commands.add_parser("check")
checking.add_argument("report")
checking.add_argument("files", nargs="+", type=pair, metavar="KEY[=FILE]")
checking.set_defaults(run=check)

writing = commands.add_parser("write")
writing.add_argument("dir")
writing.add_argument("--revision", required=True)
writing.add_argument("--copy", type=pair, action="append", default=[], metavar="OUTPUT=SOURCE")
writing.add_argument("--wrote", type=pair, action="append", default=[], metavar="OUTPUT=SCRIPT")
writing.add_argument("--signoff", type=pair, action="append", default=[], metavar="OUTPUT=FOLDER")
writing.set_defaults(run=write)

arguments = parser.parse_args()
arguments.run(arguments)
