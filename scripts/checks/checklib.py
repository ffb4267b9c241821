import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
COPIES = {"egu_bank": 4, "egu_engine": 1, "egu": 1}


class CannotRun(Exception):
    pass


class Check:
    def __init__(self, name, results):
        self.name = name
        self.results = Path(results)
        self.lines = []
        self.misses = []

    def say(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def bound(self, label, value, ok, limit_text):
        self.say(f"{label:<52} {value:>12}   {limit_text}   {'ok' if ok else 'MISS'}")
        if not ok:
            self.misses.append(label)

    def finish(self, error=None):
        if error is not None:
            verdict = f"{self.name}: FAIL, cannot run: {error}"
        elif self.misses:
            verdict = f"{self.name}: FAIL, missed: {', '.join(self.misses)}"
        else:
            verdict = f"{self.name}: PASS"
        self.say(verdict)
        self.results.mkdir(parents=True, exist_ok=True)
        (self.results / f"{self.name}.txt").write_text("\n".join(self.lines) + "\n")
        return 1 if error is not None or self.misses else 0


def run_check(name, results, body):
    os.chdir(ROOT)
    # a crash fails the check like a missing file, with a result file all the same
    check = Check(name, results)
    try:
        body(check)
    except CannotRun as error:
        sys.exit(check.finish(str(error)))
    except Exception as error:
        sys.exit(check.finish(f"{type(error).__name__}: {error}"))
    sys.exit(check.finish())


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"{path} is missing or empty")
    return path


def tool(command, log, timeout, env=None):
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                  env=os.environ | (env or {}), timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout} s; see {log}")
    if done.returncode != 0:
        tail = log.read_text(errors="replace").strip().splitlines()[-3:]
        raise CannotRun(f"{command[0]} exited with {done.returncode}; see {log}: {' | '.join(tail)}")
    return log.read_text(errors="replace")


def survey(database, out, timeout=900):
    need(database)
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    table = out / "survey.tsv"
    if table.exists():
        table.unlink()
    tool(["openroad", "-no_init", "-exit", "-threads", "1", "scripts/checks/survey.tcl"], out / "survey.log",
         timeout, {"CHECK_DB": str(database), "CHECK_OUT": str(table)})
    rows = [line.split("\t") for line in need(table).read_text().splitlines()]
    if not rows or rows[-1] != ["end"]:
        raise CannotRun(f"{table} is incomplete")
    return rows[:-1]


def databases(arguments):
    return {"egu_bank": arguments.bank, "egu_engine": arguments.engine, "egu": arguments.top}


def database_arguments(parser):
    for level, flag in (("egu_bank", "--bank"), ("egu_engine", "--engine"), ("egu", "--top")):
        parser.add_argument(flag, default=f"build/{level}/final.odb", help=f"database of {level}")
    parser.add_argument("--results", default="build/checks")


# fill, decap, taps, end caps, antenna diodes and macros are not counted
SKIPPED_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL"}


def counted_cells(rows):
    cells = {}
    for row in rows:
        if row[0] != "master":
            continue
        name, kind, is_block, is_filler, count, placed = row[1:7]
        if not kind.startswith("CORE") or kind in SKIPPED_TYPES or is_block == "1" or is_filler == "1":
            continue
        if name.startswith(("DECAP", "FILLER", "TAPCELL")):
            continue
        cells[name] = (int(placed), int(count))
    if not cells:
        raise CannotRun("the database holds no standard cell")
    return cells
