import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.strip()


# usage: handoff_manifest.py FOLDER LEVEL=KEY_FILE ...
folder = Path(sys.argv[1])
keys = [argument.split("=", 1) for argument in sys.argv[2:]]
if not keys:
    sys.exit("handoff manifest: no layout key given")

commit = git("rev-parse", "HEAD")
if git("status", "--porcelain"):
    commit += " (dirty: the tree differs from this commit)"
print(f"commit: {commit}")
for level, key_file in keys:
    key = Path(key_file).read_text().split()
    if not key:
        sys.exit(f"handoff manifest: empty layout key {key_file}")
    print(f"layout key {level}: {key[0]}")

files = sorted(path for path in folder.iterdir() if path.is_file() and path.name != "manifest.txt")
if not files:
    sys.exit(f"handoff manifest: no files in {folder}")
print()
for path in files:
    print(f"{sha256(path)}  {path.name}")
