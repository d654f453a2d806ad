# ============================================================================
# test_model_cases.py  Committed cases against the case generator
# ============================================================================

import pytest

from model.gen_cases import CASES, CASES_DIRECTORY, WRITE_LANDING, write_case
from model.svr_model import LANES, SvrModel

FILES = ("stim.hex", "expect.hex", "reg.hex")
LINE_DIGITS = {"stim.hex": 129, "expect.hex": 65, "reg.hex": 26}
LINE_BITS = {"stim.hex": 515, "expect.hex": 259, "reg.hex": 102}
SIZE_LIMIT = 30 * 1024 * 1024


@pytest.mark.parametrize("name", list(CASES))
def test_case_files_match_generator(name, tmp_path):
    write_case(CASES[name](), tmp_path)
    for file in FILES:
        committed = (CASES_DIRECTORY / name / file).read_bytes()
        generated = (tmp_path / name / file).read_bytes()
        assert committed == generated, f"{name}/{file} differs from the generator"


@pytest.mark.parametrize("name", list(CASES))
def test_committed_stimulus_replays_to_expect(name):
    folder = CASES_DIRECTORY / name
    transfers = []
    for row in (folder / "reg.hex").read_text().split():
        value = int(row, 16)
        if value:
            transfers.append((value >> 82, value >> 81 & 1, value >> 65 & 0xFFFF, value >> 33 & 0xFFFF_FFFF,
                              value >> 32 & 1, value & 0xFFFF_FFFF))
    model = SvrModel()
    reads = {}
    for start, we, address, data, check, rdata in transfers:
        if we:
            model.schedule_write(start + WRITE_LANDING, address, data)
        elif check:
            reads.setdefault(start + WRITE_LANDING, []).append((address, rdata))
    expect = (folder / "expect.hex").read_text().split()
    for c, row in enumerate((folder / "stim.hex").read_text().split()):
        for address, rdata in reads.get(c + 1, ()):
            assert model.read_register(address) == rdata, (name, c, hex(address))
        value = int(row, 16)
        words = [value >> (32 * lane) & 0xFFFF_FFFF for lane in range(LANES)]
        valid, mark, data = model.step(value >> 514 & 1, value >> 513 & 1, value >> 512 & 1, words)
        outputs = valid << 257 | mark << 256
        for lane, decision in enumerate(data):
            outputs |= decision << (16 * lane)
        assert int(expect[c], 16) & ((1 << 258) - 1) == outputs, (name, c)


@pytest.mark.parametrize("name", list(CASES))
def test_case_file_format(name):
    folder = CASES_DIRECTORY / name
    lines = {file: (folder / file).read_text().splitlines() for file in FILES}
    for file, rows in lines.items():
        assert all(len(row) == LINE_DIGITS[file] for row in rows), file
        assert all(int(row, 16) >> LINE_BITS[file] == 0 for row in rows), file
    assert len(lines["stim.hex"]) == len(lines["expect.hex"])
    assert lines["reg.hex"][-1] == "0" * 26
    checked = [int(row[0], 16) >> 2 for row in lines["expect.hex"]]
    assert checked[:16] == [0] * 16
    assert sum(checked) > 0.9 * len(checked)
    valid = [int(row[0], 16) >> 1 & 1 for row in lines["expect.hex"]]
    assert sum(valid) > 0.3 * len(valid)


def test_case_set_size():
    total = sum(path.stat().st_size for path in CASES_DIRECTORY.rglob("*.hex"))
    assert total < SIZE_LIMIT
    assert len(CASES) <= 8
