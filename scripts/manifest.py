import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Size and sha256 of every hand-off file, with the commit.")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="folders under --dir that are no part of the hand-off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # A build from a checkout with local changes is marked, since no commit then holds its scripts.
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], check=True,
                                 capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"manifest FAIL: no commit: {error}")
        return 1

    rows = []
    for folder, folders, files in os.walk(args.dir):
        if folder == args.dir:
            folders[:] = [name for name in folders if name not in args.skip]
        folders.sort()
        for name in sorted(files):
            path = os.path.join(folder, name)
            if os.path.abspath(path) == os.path.abspath(args.out) or name.endswith(".next"):
                continue
            size = os.path.getsize(path)
            if size == 0:
                print(f"manifest FAIL: {path} is empty")
                return 1
            rows.append((os.path.relpath(path, args.dir), size, sha256(path)))
    if not rows:
        print(f"manifest FAIL: no files under {args.dir}")
        return 1

    with open(args.out, "w") as file:
        file.write(f"commit {commit}{' with local changes' if changes else ''}\n")
        for path, size, digest in rows:
            file.write(f"{digest}  {size:>12}  {path}\n")
    print(f"manifest: {len(rows)} files, commit {commit[:12]}{' with local changes' if changes else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
