import subprocess
import sys
from pathlib import Path

MODEL = Path(__file__).resolve().parents[2] / "model" / "skb_model.py"


def run(tmp_path, encoder, decoder, *options):
    (tmp_path / "enc.hex").write_text("".join(f"{value:0128x}\n" for value in encoder))
    (tmp_path / "dec.hex").write_text("".join(f"{value:0128x}\n" for value in decoder))
    result = subprocess.run(
        [sys.executable, str(MODEL), str(tmp_path / "enc.hex"), "--decoder", str(tmp_path / "dec.hex"), *options],
        capture_output=True, text=True, check=True,
    )
    return result.stdout.splitlines()


def test_line_counts_and_sums(tmp_path):
    dense_slice0 = int.from_bytes(bytes(range(1, 17)), "little")
    output = run(tmp_path, [dense_slice0] * 16, [0, 1 << 511], "--scale", "2", "--shift", "1")
    assert output[0] == "beats 16"
    assert output[2].split() == ["0", "9", "2", "32"]
    assert output[3].split() == ["1", "1", "1", "32"]
    assert output[6] == f"header {9 | 1 << 14 | 1 << 28 | 1 << 42:064x}"
    sums = [int(line.split()[1], 16) for line in output if line.startswith("sum ")]
    assert sums == [dense_slice0, dense_slice0 | 0x80 << 504]


def test_bad_input_fails(tmp_path):
    (tmp_path / "enc.hex").write_text("xyz\n")
    result = subprocess.run([sys.executable, str(MODEL), str(tmp_path / "enc.hex")], capture_output=True, text=True)
    assert result.returncode != 0
