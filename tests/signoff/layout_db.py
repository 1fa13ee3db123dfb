# Layout database access for the own checks

import os
import subprocess
import sys

THREADS = "4"


def ensure_openroad(name):
    """Run the calling script inside OpenROAD's Python unless odb is importable, then exit."""
    try:
        import odb  # noqa: F401
        return
    except ImportError:
        pass
    script = os.path.abspath(sys.argv[0])
    command = ["openroad", "-python", "-no_splash", "-no_init", "-exit", "-threads", THREADS, script, *sys.argv[1:]]
    print(f"{name}: running under {' '.join(command[:7])}", flush=True)

    # Echo the run, and fail it if OpenROAD ends without a verdict, as on a crash.
    verdict = None
    try:
        child = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        print(f"{name}: FAIL cannot start openroad ({error})", flush=True)
        sys.exit(1)
    for line in child.stdout:
        print(line, end="", flush=True)
        if line.startswith(f"{name}: PASS") or line.startswith(f"{name}: FAIL"):
            verdict = line.startswith(f"{name}: PASS")
    code = child.wait()
    if verdict is None:
        print(f"{name}: FAIL openroad ended with code {code} and no verdict", flush=True)
        sys.exit(1)
    sys.exit(0 if verdict and code == 0 else 1)


def load(path, lefs=()):
    """Read an .odb, or a DEF on top of the given LEF files, and return the database and its block."""
    import odb

    if not os.path.isfile(path):
        raise RuntimeError(f"no such file {path}")
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(database, path)
    elif path.endswith(".def"):
        if not lefs:
            raise RuntimeError(f"{path} is a DEF and needs its LEF files (--lef)")
        for lef in lefs:
            if not os.path.isfile(lef):
                raise RuntimeError(f"no such LEF {lef}")
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    else:
        raise RuntimeError(f"{path} is neither an .odb nor a .def")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return database, chip.getBlock()
