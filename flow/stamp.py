import hashlib
import pathlib
import sys


def main():
    stamp = pathlib.Path(sys.argv[1])
    arguments = sys.argv[2:]
    if "--" in arguments:
        split = arguments.index("--")
        files, settings = arguments[:split], arguments[split + 1:]
    else:
        files, settings = arguments, []

    lines = []
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        content = hashlib.sha256()
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                content.update(block)
        lines.append(f"{content.hexdigest()}  {name}")
    lines.extend(f"setting  {setting}" for setting in settings)
    text = "\n".join(lines) + "\n"

    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
