import hashlib
import os
import subprocess
import sys
import time

SETTINGS = ("RTL_FILES", "CELL_LIB", "MACRO_LIBS", "CLOCK_PS", "BUILD_DIR")


def main():
    if len(sys.argv) < 5 or "--" not in sys.argv:
        sys.exit("usage: stage.py NAME BUILD --inputs FILE... --outputs FILE... -- COMMAND...")
    name, build = sys.argv[1], sys.argv[2]
    rest = sys.argv[3:]
    split = rest.index("--")
    command = rest[split + 1:]
    inputs, outputs, into = [], [], None
    for word in rest[:split]:
        if word in ("--inputs", "--outputs"):
            into = inputs if word == "--inputs" else outputs
        else:
            into.append(word)

    digest = hashlib.sha256()
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"{name}: input {path} is missing")
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    digest.update("\0".join(command).encode())
    for key in SETTINGS:
        digest.update(f"{key}={os.environ.get(key, '')}".encode())
    stamp = os.path.join(build, f"{name}.hash")
    wanted = digest.hexdigest()

    if os.path.isfile(stamp) and open(stamp).read().strip() == wanted and all(map(os.path.isfile, outputs)):
        print(f"{name}: inputs unchanged, kept")
        return

    os.makedirs(os.path.join(build, "logs"), exist_ok=True)
    if os.path.isfile(stamp):
        os.remove(stamp)
    log = os.path.join(build, "logs", f"{name}.log")
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - started
    if result.returncode != 0:
        sys.exit(f"{name}: failed after {seconds:.0f} s, see {log}")
    missing = [path for path in outputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{name}: {', '.join(missing)} not written, see {log}")
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{name}: done in {seconds:.0f} s, log {log}")


if __name__ == "__main__":
    main()
