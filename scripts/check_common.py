"""Running a check's tools and reporting its verdict."""

import os
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "checks"
THREADS = 3


class Check:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.fault = os.environ.get("CHECK_FAULT", "")
        BUILD.mkdir(parents=True, exist_ok=True)
        os.chdir(ROOT)

    def log(self, stem):
        return BUILD / f"{stem}{'_' + self.fault if self.fault else ''}.log"

    def figure(self, name, value):
        print(f"FIGURE {name} {value}", flush=True)

    def note(self, text):
        print(f"note: {text}", flush=True)

    def verdict(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {text}", flush=True)
        if not ok:
            self.failures.append(text)

    def stop(self, reason):
        print(f"CHECK FAIL {self.name} {reason}", flush=True)
        sys.exit(1)

    def finish(self):
        if self.failures:
            more = f" (and {len(self.failures) - 1} more)" if len(self.failures) > 1 else ""
            self.stop(self.failures[0] + more)
        print(f"CHECK PASS {self.name}", flush=True)
        sys.exit(0)

    def argument(self, index, default, what):
        """A path from the command line, or the default when none is given; an empty default makes it optional."""
        if len(sys.argv) > index:
            return self.need(sys.argv[index], what)
        return self.need(default, what) if default else None

    def need(self, path, what="file"):
        if not Path(path).is_file():
            self.stop(f"missing {what} {path}")
        return Path(path)

    def status(self, command, log, timeout, env=None):
        """Runs a tool with its output in log and returns its exit status; a missing tool or a time-out stops the check."""
        command = [str(word) for word in command]
        merged = dict(os.environ, TMPDIR="/tmp", **(env or {}))
        try:
            with open(log, "w") as handle:
                process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=merged,
                                           start_new_session=True)
        except FileNotFoundError:
            self.stop(f"missing tool {command[0]}")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            self.stop(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")

    def run(self, command, log, timeout, env=None):
        """As status, and a failed exit stops the check too; returns the output's lines."""
        status = self.status(command, log, timeout, env)
        lines = Path(log).read_text(errors="replace").splitlines()
        if status != 0:
            errors = [line for line in lines if line.startswith(("Error", "[ERROR", "%Error"))]
            self.stop(f"{Path(str(command[0])).name} exited with {status}{': ' + errors[-1] if errors else ''}, see {log}")
        return lines

    def openroad(self, script, log, timeout, env=None):
        """Runs a Tcl check and takes over its FIGURE, note, PASS and FAIL lines; it must reach DONE."""
        settings = {"BUILD_DIR": "build/flow", "CHECK_THREADS": str(THREADS)}
        settings.update(env or {})
        lines = self.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", THREADS, script],
                         log, timeout, settings)
        done = False
        for line in lines:
            word = line.split(" ", 1)[0]
            if word in ("FIGURE", "PASS", "FAIL", "note:"):
                print(line, flush=True)
            if word == "FAIL":
                self.failures.append(line[5:])
            if line.startswith("[ERROR"):
                self.stop(f"openroad: {line}")
            done = done or line == "DONE"
        if not done:
            self.stop(f"openroad stopped before the end of {script}, see {log}")
        return lines
