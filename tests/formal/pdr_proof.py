import re
import subprocess


def prove(work, top, expected, seconds):
    """Prove work/model.il with PDR; returns (matches expected, verdict text)."""
    (work / "proof.sby").write_text(f"""[options]
mode prove
timeout {seconds}

[engines]
abc pdr

[script]
read_rtlil model.il
prep -top {top}

[files]
{work / 'model.il'}
""")
    with open(work / "proof.log", "w") as log:
        subprocess.run(["sby", "-f", "-d", str(work / "proof"), str(work / "proof.sby")], stdout=log,
                       stderr=subprocess.STDOUT)
    done = re.findall(r"DONE \((\w+), rc=\d+\)", (work / "proof.log").read_text())
    if not done:
        return False, f"no verdict, see {work / 'proof.log'}"
    if done[-1] != expected:
        return False, f"{done[-1]}, expected {expected}, see {work / 'proof.log'}"
    return True, done[-1]
