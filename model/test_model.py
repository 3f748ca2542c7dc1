#!/usr/bin/env python3
"""Consistency checks of the reference model; --wrong feeds one deliberately wrong input."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from acq_model import channel, engine, fft, frontend, legendre, nco, replica  # noqa: E402
from acq_model import signal as sky  # noqa: E402
from acq_model.constants import SNAPSHOT_RAW, CODE_LENGTH  # noqa: E402
import make_cases  # noqa: E402

WRONG = "--wrong" in sys.argv
RNG_SEED = 2024
BITREV = np.array([fft.bitrev10(k) for k in range(1024)])
CHECKS = []


def check(function):
    """Register a check."""
    CHECKS.append(function)
    return function


def correlation(signal_i, signal_q, samples):
    """Model lag values of one replica against a wiped signal."""
    spectrum = fft.replica_spectrum(np.asarray(samples, dtype=np.int64))
    lag_i, lag_q = fft.correlate(np.asarray(signal_i), np.asarray(signal_q), *spectrum)
    return lag_i + 1j * lag_q


def numpy_correlation(signal, samples):
    """Floating-point correlation with the model's overall scale of 1/32768."""
    padded = np.zeros(1024)
    padded[:512] = samples
    return np.fft.ifft(np.fft.fft(signal) * np.conj(np.fft.fft(padded)))[:512] / 32768


def run_engine(fe, registers, config, combined):
    """One dwell through the engine model; returns the engine after run()."""
    model = engine.Engine(fe)
    model.write(engine.LEG_ADDR, 0)
    for word in legendre.store_words():
        model.write(engine.LEG_DATA, word)
    for index, values in enumerate(registers):
        for address, value in enumerate(values):
            model.write(engine.partition_address(index, address), value)
    model.write(engine.DWELL_CONFIG, config)
    model.write(engine.COMBINE, combined)
    assert model.write(engine.CONTROL, 3) == engine.OKAY
    model.run()
    return model


@check
def twiddle_table():
    """Quarter table end points and unit magnitude of every twiddle."""
    assert fft.QUARTER[0] == 32767 and fft.QUARTER[256] == 0 and fft.QUARTER[128] == 23170
    magnitude = np.sqrt(fft.COS.astype(float) ** 2 + fft.SIN.astype(float) ** 2)
    assert np.abs(magnitude - 32767).max() < 1.5
    assert fft.COS[384] == -23170 and fft.SIN[384] == 23170


@check
def forward_against_numpy():
    """DIF output times 32 matches numpy's FFT; the floor shifts leave a DC bias of about -15 LSB."""
    rng = np.random.default_rng(RNG_SEED)
    data_i = rng.integers(-120, 121, 1024)
    data_q = rng.integers(-120, 121, 1024)
    out_i, out_q = fft.forward(data_i, data_q)
    ours = np.zeros(1024, complex)
    ours[BITREV] = out_i + 1j * out_q
    reference = np.fft.fft(data_i + 1j * data_q) / 32
    error = np.abs(ours - reference)
    assert np.sqrt(np.mean(error ** 2)) < 2.5
    assert error[16:].max() < 8
    assert -20 < (ours[0] - reference[0]).real < -10


@check
def correlation_against_numpy():
    """A delayed code peaks at its lag, and the fixed-point lags follow numpy within a few LSB."""
    rng = np.random.default_rng(RNG_SEED + 1)
    code = rng.integers(0, 2, 512) * 2 - 1
    lag = 137
    delay = lag + 1 if WRONG else lag
    signal = np.zeros(1024, complex)
    signal[delay:delay + 512] = code * 30 * np.exp(0.7j)
    signal += rng.normal(0, 20, 1024) + 1j * rng.normal(0, 20, 1024)
    signal_i = np.round(signal.real).astype(np.int64)
    signal_q = np.round(signal.imag).astype(np.int64)
    ours = correlation(signal_i, signal_q, code * 1024)
    reference = numpy_correlation(signal_i + 1j * signal_q, code * 1024)
    assert int(np.argmax(np.abs(ours))) == lag
    assert int(np.argmax(np.abs(reference))) == lag
    assert np.sqrt(np.mean(np.abs(ours - reference) ** 2)) < 4
    assert abs(abs(ours[lag]) - abs(reference[lag])) < 0.03 * abs(reference[lag])


@check
def legendre_against_euler():
    """Residue-set Legendre sequence equals Euler's criterion, with 5,111 ones and L(0) = 0."""
    ours = legendre.legendre_sequence()
    assert ours == list(sky.legendre_bits())
    assert ours[0] == 0 and sum(ours) == 5111 and len(ours) == 10223
    image = legendre.store_words()
    assert len(image) == 640 and image[639] == 0
    assert all(legendre.store_bit(image, t) == ours[t] for t in range(10223))


@check
def l1c_replica_against_generator():
    """Pass-wise chips from the pair stream equal the generator's primary codes over a whole period and the wrap."""
    image = legendre.store_words()
    for (weil, insertion) in (replica.L1C_DATA_PRN1, replica.L1C_PILOT_PRN1, (1, 1), (10222, 10223)):
        reference = sky.l1c_primary(weil, insertion)
        for first in list(range(0, CODE_LENGTH + 256, 256)) + [insertion - 3, insertion + 2, 10200]:
            bits = replica.l1c_pass_chips(image, weil, insertion, first % CODE_LENGTH)
            expected = [int(reference[(first + k) % CODE_LENGTH]) for k in range(256)]
            assert bits == expected, (weil, insertion, first)


@check
def l5_replica_against_generator():
    """Register-model L5 codes equal the generator's, and a dwell started at any chip runs on through the epoch."""
    for xb_init, text in ((replica.L5_I5_XB_INIT_PRN1, make_cases.I5_INIT),
                          (replica.L5_Q5_XB_INIT_PRN1, make_cases.Q5_INIT)):
        reference = sky.l5_primary(text)
        assert replica.l5_code(xb_init) == [int(bit) for bit in reference]
        for first in (0, 8100, 9718, 10229):
            start = replica.l5_start_word(xb_init, first)
            code = replica.L5Code(start & 0x1FFF, start >> 16, xb_init, first)
            bits = [code.next_bit() for _ in range(3000)]
            assert bits == [int(reference[(first + k) % CODE_LENGTH]) for k in range(3000)]


@check
def xb_initial_states():
    """PRN 1 XB initial states are the XB register advanced 266 (I5) and 1,701 (Q5) chips from all ones."""
    for advance, initial in ((266, replica.L5_I5_XB_INIT_PRN1), (1701, replica.L5_Q5_XB_INIT_PRN1)):
        state = replica.ALL_ONES
        for _ in range(advance):
            state = replica.shift_register(state, replica.XB_TAPS)
        assert state == initial


@check
def decimator_rounding():
    """Sum of ten, shift right by 2 with floor, clip to [-8, 7]."""
    for raw, expected in ((7, 7), (-8, -8), (1, 2), (-1, -3), (0, 0), (2, 5), (-2, -5)):
        out_i, out_q = frontend.decimate(np.full(10, raw), np.full(10, -raw if raw > -8 else 7))
        assert out_i[0] == expected, (raw, out_i[0])


@check
def snapshot_and_bus():
    """First snapshot takes L1C from raw 0 and L5 from raw 36864, and the bus words carry pass p's window."""
    index = np.arange(SNAPSHOT_RAW)
    fe = frontend.pack_raw(np.zeros(SNAPSHOT_RAW, int), np.zeros(SNAPSHOT_RAW, int),
                           (index % 16) - 8, ((index // 16) % 16) - 8)
    l1c, l5 = frontend.first_snapshot(fe)
    assert len(l1c[0]) == 4096 and len(l5[0]) == 4096
    assert l5[0][0] == (36864 % 16) - 8 and l5[1][5] == ((36869 // 16) % 16) - 8
    for pass_index in (0, 3, 6):
        sample_i, sample_q = frontend.unpack_bus(frontend.bus_words(l5, pass_index))
        window = slice(512 * pass_index, 512 * pass_index + 1024)
        assert (sample_i == l5[0][window]).all() and (sample_q == l5[1][window]).all()
    word = frontend.bus_words(l5, 1)[3]
    assert word & 0xFF == frontend.sample_byte(l5[0][518], l5[1][518])
    assert (word >> 24) & 0xFF == frontend.sample_byte(l5[0][512 + 6 + 513], l5[1][512 + 6 + 513])


@check
def nco_scaling():
    """L5 step is the L1C step times 23/308, and the tables hold the rounded 15 cos, 15 sin."""
    word = nco.doppler_word(1000.0)
    expected = 1000.0 * 115 / 154 / 20.46e6 * 2 ** 32
    assert abs(nco.l5_step(word) - expected) < 2
    negative = nco.l5_step(nco.doppler_word(-1000.0))
    assert negative > 2 ** 31 and abs((negative - 2 ** 32) + expected) < 2
    assert nco.COS_TABLE[:5] == [15, 15, 14, 12, 11] and nco.SIN_TABLE[8] == 15 and nco.COS_TABLE[8] == 0


def doppler_dwell(doppler, word_doppler, passes):
    """Peak energy of an L5 I5 signal over one coherent block of the given passes."""
    start = make_cases.l5_code_start(100, 500)
    i5 = sky.l5_component(SNAPSHOT_RAW, make_cases.L5_I_CODE, start, "0", 0)
    l1c, l5 = make_cases.baseband(doppler, 0.5, (), [(0.9, i5, False)])
    fe = sky.front_end(SNAPSHOT_RAW, l1c, l5, 1.0, 7)
    registers = make_cases.partitions(word_doppler, 0, 500)
    model = run_engine(fe, registers, make_cases.dwell_config(passes, passes, 0), 0)
    energies = model.dwells[0].energies[-1][2]
    return int(np.argmax(energies)), int(energies.max())


@check
def carrier_coherence():
    """A 1 kHz signal adds coherently over four L5 passes; an NCO ten times too fast (the unscaled step) does not."""
    lag, single = doppler_dwell(1000.0, 1000.0, 1)
    assert lag == 100
    lag, four = doppler_dwell(1000.0, 1000.0, 4)
    assert lag == 100 and 12 < four / single < 20
    _, wrong = doppler_dwell(1000.0, 10000.0, 4)
    assert wrong < four / 4


def boc_energy(subcarrier):
    """Pilot energy at the true lag and the largest over the lags, for an L1C pilot signal."""
    start = make_cases.l1c_code_start(77, 4500)
    pilot = sky.l1c_component(SNAPSHOT_RAW, make_cases.L1C_PILOT_CODE, start, (0, 0), subcarrier)
    l1c, l5 = make_cases.baseband(0.0, 0.3, [(1.0, pilot)], ())
    fe = sky.front_end(SNAPSHOT_RAW, l1c, l5, 1.0, 8)
    model = run_engine(fe, make_cases.partitions(0.0, 4500, 0), make_cases.dwell_config(2, 2, 0), 0)
    energies = model.dwells[0].energies[-1][1]
    return int(energies[77]), int(energies.max()), int(np.argmax(energies))


@check
def boc_null_without_subcarrier():
    """The BOC(1,1) replica finds the pilot with its subcarrier and sees a null at the true lag without it."""
    with_subcarrier, _, lag = boc_energy(True)
    assert lag == 77
    without, _, _ = boc_energy(False)
    assert without < 0.02 * with_subcarrier


@check
def accumulator_boundaries():
    """S_a and S_b per pass index and boundary, with S_b cleared by each block's first pass."""
    rng = np.random.default_rng(RNG_SEED + 2)
    lags = [(rng.integers(-3000, 3000, 512), rng.integers(-3000, 3000, 512)) for _ in range(7)]
    for boundary in range(8):
        for block in (1, 2, 3, 7):
            unit = channel.Channel(0)
            unit.active[3] = boundary
            for first in range(0, 7, block):
                count = min(block, 7 - first)
                for q in range(count):
                    unit.accumulate(lags[first + q][0], lags[first + q][1], q == 0)
                before = [first + q for q in range(count) if q < boundary]
                after = [first + q for q in range(count) if q >= boundary]
                for sel, passes in ((0, before), (1, after)):
                    expected = sum((lags[p][0] for p in passes), np.zeros(512, np.int64))
                    assert (unit.accumulator[:, sel, 0] == expected).all(), (boundary, block, first, sel)


@check
def energy_hypotheses():
    """Energy is the larger of |S_a + S_b|^2 and |S_a - S_b|^2 after the shift, each part clipped to 16 bits."""
    unit = channel.Channel(0)
    unit.accumulator[0] = [[100, -20], [-90, 30]]
    unit.accumulator[1] = [[40000, 0], [0, 0]]
    unit.accumulator[2] = [[-7, 0], [0, 0]]
    assert unit.energy(0, 0) == 190 ** 2 + 50 ** 2
    assert unit.energy(1, 0) == 32767 ** 2 and unit.energy(1, 1) == 20000 ** 2
    assert unit.energy(2, 1) == 16
    assert (unit.energies(0)[:3] == [unit.energy(k, 0) for k in range(3)]).all()


@check
def peaks_restart_per_block():
    """Restarting per block leaves the true second lag; tracking across blocks would put the peak lag second."""
    sums = [{95: 3, 200: 6}, {95: 5, 200: 12}]
    restarted = None
    carried = engine.PeakTracker()
    for block in sums:
        restarted = engine.PeakTracker()
        for lag in sorted(block):
            restarted.update(lag, block[lag])
            carried.update(lag, block[lag])
    assert restarted.peak == (200, 12) and restarted.second == (95, 5)
    assert carried.second == (200, 6)


@check
def report_words_and_mapping():
    """Report word fields round trip, and the combiner maps L5 lags with wrap-around."""
    word = engine.peak_word(engine.TYPE_FINAL, 200, 6, 511, 3, 0xDEADBEEF)
    fields = engine.decode_word(word)
    assert fields == {"type": 2, "dwell": 200, "value": 0xDEADBEEF, "block": 6, "peak_lag": 511, "second_lag": 3}
    assert engine.decode_word(engine.plane_word(7, 300, 5))["lag"] == 300
    assert engine.l1c_lag(511, 510, 9) == 50 and engine.l1c_lag(0, 0, 9) == 0 and engine.l1c_lag(1, 0, 9) == 1


@check
def surface_saturation():
    """Four energies of 2^31 clip the first block's sum at 2^32 - 1 and set SATURATED."""
    model = engine.Engine(np.zeros(SNAPSHOT_RAW, dtype=np.int64))
    dwell = engine.Dwell(0, 1, 1, 0, 0, 0, [[0] * 8] * 4, [0] * 640)
    for unit in model.channels:
        unit.energies = lambda shift: np.full(512, 1 << 31, dtype=np.int64)
    plane = np.zeros(512, dtype=np.int64)
    model.readout(dwell, plane, 0, True)
    assert dwell.saturated and (plane == (1 << 32) - 1).all()
    # lag 0 takes the peak, lag 1 the second (equal sums never displace the peak)
    assert [engine.decode_word(word)["second_lag"] for word in model.report] == [0, 1]


@check
def dwell_refusals():
    """Eight passes or block 0 give SLVERR with CONFIG_ERROR, a second queued command COMMAND_REFUSED."""
    model = engine.Engine(np.zeros(SNAPSHOT_RAW, dtype=np.int64))
    model.write(engine.DWELL_CONFIG, make_cases.dwell_config(8, 1, 0))
    assert model.write(engine.CONTROL, 3) == engine.SLVERR and model.status == engine.CONFIG_ERROR
    model.write(engine.DWELL_CONFIG, make_cases.dwell_config(1, 0, 0))
    assert model.write(engine.CONTROL, 2) == engine.SLVERR
    model.write(engine.DWELL_CONFIG, make_cases.dwell_config(1, 1, 0))
    assert model.write(engine.CONTROL, 2) == engine.OKAY
    assert model.write(engine.CONTROL, 2) == engine.SLVERR and model.status & engine.COMMAND_REFUSED
    model.write(engine.STATUS_CLEAR, engine.STICKY)
    assert model.read(engine.STATUS) == engine.SNAPSHOT_VALID


@check
def case_files():
    """Written cases keep the file formats, and a fresh build of one case is identical to its files."""
    folder = make_cases.CASES
    names = sorted(os.listdir(folder))
    assert set(names) == set(make_cases.CASES_BUILT)
    for name in names:
        lines = {}
        for part in ("fe", "script", "rpt", "figures"):
            with open(os.path.join(folder, name, part + ".hex")) as handle:
                text = handle.read().split("\n")
            assert text[0] == make_cases.TITLE and text[-1] == ""
            lines[part] = text[1:-1]
        assert len(lines["fe"]) == SNAPSHOT_RAW and all(len(line) == 4 for line in lines["fe"])
        assert all(len(line) == 16 for line in lines["script"] + lines["rpt"])
        assert int(lines["script"][-1], 16) == 0
        count = int(lines["rpt"][0], 16)
        assert count == len(lines["rpt"]) - 1 == int(lines["figures"][3], 16)
    fe, script, _ = make_cases.case_boc()
    words = script.model.run()
    with open(os.path.join(folder, "boc", "rpt.hex")) as handle:
        assert handle.read() == make_cases.hex_lines([len(words)] + words, 16)
    with open(os.path.join(folder, "boc", "fe.hex")) as handle:
        assert handle.read() == make_cases.hex_lines(fe, 4)


def main():
    """Run every check and print the tally."""
    passed = 0
    failed = 0
    for function in CHECKS:
        try:
            function()
            passed += 1
            print(f"pass {function.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {function.__name__} {error}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
