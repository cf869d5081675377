"""Simulator runs and failure handling for the project's checks."""
import os
import shlex
import signal
import subprocess

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# SRAMs whose simulation model comes from the kit; the others have their own in tb/macros.
KIT_MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")


class CheckFailure(Exception):
    pass


def simulate(command, log_path, timeout):
    """Runs the simulator in its own process group, which is ended as a whole on a time-out."""
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(shlex.split(command), stdout=log, stderr=subprocess.STDOUT, cwd=REPO,
                                       start_new_session=True)
            try:
                code = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise CheckFailure(f"simulation took over {timeout} s (log {log_path})")
    except FileNotFoundError as error:
        raise CheckFailure(f"simulator not found: {error}")
    if code != 0:
        raise CheckFailure(f"simulator exit {code} (log {log_path})")
