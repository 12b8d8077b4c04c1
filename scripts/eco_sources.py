"""Design file and file list of the patched source copy, with paths that point into the copy."""

import json
import os
import re
import sys


def into_copy(path, copy):
    """A project path that exists in the copy, given relative to the project root through it."""
    if isinstance(path, str) and os.path.exists(os.path.join(copy, path)):
        return os.path.join(copy, path)
    return path


def rewrite(value, copy):
    if isinstance(value, dict):
        return {key: rewrite(item, copy) for key, item in value.items()}
    if isinstance(value, list):
        return [rewrite(item, copy) for item in value]
    if isinstance(value, str) and "/" in value:
        return into_copy(value, copy)
    return value


def main():
    kind, copy, source, target = sys.argv[1:5]
    copy = os.path.normpath(copy)

    if kind == "design":
        with open(source) as handle:
            design = json.load(handle)
        for key in ("files", "inc"):
            design[key] = rewrite(design.get(key, []), copy)
        for key in ("files", "inc", "data"):
            if key in design.get("bench", {}):
                design["bench"][key] = rewrite(design["bench"][key], copy)
        if "sdc" in design.get("flow", {}):
            design["flow"]["sdc"] = rewrite(design["flow"]["sdc"], copy)
        with open(target, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")

    elif kind == "list":
        lines = []
        with open(source) as handle:
            for line in handle:
                path = re.sub(r"//.*|#.*", "", line).strip()
                if path:
                    if not os.path.exists(os.path.join(copy, path)):
                        sys.exit(f"{source}: {path} is not in the copy")
                    lines.append(os.path.join(copy, path))
        with open(target, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    else:
        sys.exit(f"unknown kind {kind}")


if __name__ == "__main__":
    main()
