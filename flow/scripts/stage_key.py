import glob
import hashlib
import os
import re
import sys

SOURCED = re.compile(r"\$::env\(PROJECT_DIR\)/([\w./-]+)")
TOKEN = re.compile(r"[\s='\"]+")


def checkout_path(token, root):
    if token.startswith(root + "/"):
        token = token[len(root) + 1:]
    if not token or token.startswith("/") or token.startswith("-") or token.startswith("build"):
        return None
    if ".." in token.split("/") or not os.path.exists(token):
        return None
    return os.path.normpath(token)


def files_under(path):
    if os.path.isfile(path):
        return [path]
    found = []
    for folder, folders, names in os.walk(path):
        folders.sort()
        found.extend(os.path.join(folder, name) for name in sorted(names))
    return found


def main():
    if len(sys.argv) < 2 or not os.environ.get("STAGE_COMMANDS"):
        sys.exit("usage: STAGE_COMMANDS=... stage_key.py KEY [INPUT...]")
    key_path, *inputs = sys.argv[1:]
    root = os.getcwd()
    text = os.environ["STAGE_COMMANDS"].replace(root + "/", "").replace(root, ".")

    # a bare word of the commands, such as a target name, is no input even where a folder has that name
    named = [token for token in TOKEN.split(text) if "/" in token or "." in token.strip(".")]
    pending = [path for path in (checkout_path(token, root) for token in named + inputs) if path]
    missing = [name for name in inputs if not checkout_path(name, root)]
    if missing:
        sys.exit(f"stage_key.py: {key_path}: no such input in the checkout: {' '.join(missing)}")
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        if path.endswith(".tcl") and os.path.isfile(path):
            with open(path) as stream:
                for name in SOURCED.findall(stream.read()):
                    # a name that a script completes, such as a view with its corner, stands for every match
                    found = [checkout_path(name, root)] if os.path.exists(name) else \
                        [checkout_path(match, root) for match in sorted(glob.glob(name + "*"))]
                    if not found or None in found:
                        sys.exit(f"stage_key.py: {path} names {name}, which is not in the checkout")
                    pending.extend(found)

    # the key is rewritten only when it changes, so make sees a new date on it only for new content
    digest = hashlib.sha1(text.encode())
    for path in sorted({file for path in seen for file in files_under(path)}):
        with open(path, "rb") as stream:
            digest.update(f"{path} {hashlib.sha1(stream.read()).hexdigest()}\n".encode())
    key = digest.hexdigest() + "\n"

    old = None
    if os.path.exists(key_path):
        with open(key_path) as stream:
            old = stream.read()
    if old != key:
        os.makedirs(os.path.dirname(key_path) or ".", exist_ok=True)
        with open(key_path, "w") as stream:
            stream.write(key)
        print(f"stage key {key_path}: {'new' if old is None else 'inputs changed'}, the stage runs")


if __name__ == "__main__":
    main()
