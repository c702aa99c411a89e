import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# The response queue's valid flags hold their value in reset instead of clearing
QUEUE_FILE = "smc_ret_output_queue.sv"
RESET_LINE = "        valid_q[index] <= 1'b0;\n"
HOLD_LINE = "        valid_q[index] <= valid_q[index];\n"


def test_xcheck_fails_when_the_response_valid_has_no_reset(mutated_rtl):
    rtl, work = mutated_rtl("xcheck_no_reset", QUEUE_FILE, RESET_LINE, HOLD_LINE)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "xcheck"), "--rtl", str(rtl),
                             "--build", str(work)], capture_output=True, text=True, timeout=900)
    assert result.returncode != 0
    assert "XCHECK unknown pe_rsp_valid" in result.stdout
    assert "xcheck: FAILED" in result.stdout
