import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import volume_model as vm

CASES = pathlib.Path(__file__).resolve().parent.parent / 'tests' / 'cases'

# Angle tolerance in 1/16 line by radius in half-voxels. The CORDIC starts
# from X = 8a, so the shifts truncate early near the centre and the angle
# error there reaches 20 units.
ANGLE_TOLERANCE = ((0, 20.5), (64, 3.5), (256, 1.5))
RADIUS_TOLERANCE = 3.0
BORDER_TOLERANCE = 5.0


def true_polar():
    x, y = vm.raster()
    u = 2 * x - 511
    v = 511 - 2 * y
    angle = np.vectorize(math.atan2)(v, u) / (2 * math.pi) * 4096
    radius = np.vectorize(math.hypot)(u, v)
    return angle, radius


def circular(difference):
    return (difference + 2048) % 4096 - 2048


# CORDIC

def test_cordic_angle():
    theta, _ = vm.polar(*vm.raster())
    angle, radius = true_polar()
    error = np.abs(circular(theta - angle))
    for inner, tolerance in ANGLE_TOLERANCE:
        worst = error[radius >= inner].max()
        assert worst <= tolerance, 'angle error %.2f at radius >= %d' % (worst, inner)


def test_cordic_radius():
    _, r = vm.polar(*vm.raster())
    _, radius = true_polar()
    worst = np.abs(r - 4 * radius).max()
    assert worst <= RADIUS_TOLERANCE, 'radius error %.2f' % worst


def test_unfold_continuity():
    theta, _ = vm.polar(*vm.raster())
    angle, radius = true_polar()
    octant = np.floor(angle % 4096 / 512).astype(int)
    crossings = 0
    for axis in (0, 1):
        first = [slice(None), slice(None)]
        second = [slice(None), slice(None)]
        first[axis] = slice(None, -1)
        second[axis] = slice(1, None)
        first, second = tuple(first), tuple(second)

        border = (octant[first] != octant[second]) & (radius[first] >= 64)
        step = circular(theta[second] - theta[first]) - circular(angle[second] - angle[first])
        crossings += border.sum()
        worst = np.abs(step[border]).max()
        assert worst <= BORDER_TOLERANCE, 'jump of %.2f at an octant border' % worst
    assert crossings > 1000


# SAMPLE FETCH AND BLEND

def test_sample_128_reads_zero():
    frame = np.zeros((vm.LINES, vm.SAMPLES), dtype=np.uint8)
    frame[:, 0] = 255
    _, r = vm.polar(*vm.raster())
    voxels = vm.render_slice(frame, frame, 0, 0, 0)
    assert (voxels[r >> 4 >= 127] == 0).all()
    assert (voxels[r >> 4 == 0] > 0).all()


def test_blend_limits():
    full = 255 * 256
    assert vm.blend(full, 0, 0) == 255
    assert vm.blend(0, full, 0) == 0
    assert vm.blend(0, full, 255) == 254
    assert vm.blend(full, full, 128) == 255
    assert vm.blend(127, 0, 0) == 0
    assert vm.blend(128, 0, 0) == 1


def test_beat_order():
    y, x = np.mgrid[0:vm.SIDE, 0:vm.SIDE]
    voxels = ((x + 3 * y) & 255).astype(np.uint8)
    beats = vm.slice_beats(voxels)
    assert beats[0] == 0x03020100
    assert beats[128 * 7 + 5] == 0x2c2b2a29

    frame = np.arange(vm.LINES * vm.SAMPLES, dtype=np.int64).reshape(vm.LINES, vm.SAMPLES) & 255
    words = vm.frame_beats(frame)
    assert words[33] == 0x87868584


# DRIFT ESTIMATOR

def test_turned_frame_gives_turn():
    rng = np.random.default_rng(7)
    q = rng.integers(0, 32641, vm.LINES)
    for turn in range(-vm.MAX_LAG, vm.MAX_LAG + 1):
        p = np.roll(q, -turn)
        assert p[0] == q[turn % vm.LINES]
        assert vm.peak_lag(p, q) == turn, 'turn %d' % turn


def test_tie_rule():
    assert vm.peak_lag(np.full(vm.LINES, 9000), np.full(vm.LINES, 9000)) == 0
    assert vm.peak_lag(np.zeros(vm.LINES), np.zeros(vm.LINES)) == 0

    p = np.zeros(vm.LINES, dtype=np.int64)
    p[0] = 1
    q = np.zeros(vm.LINES, dtype=np.int64)
    q[3] = q[-3] = 10
    assert vm.peak_lag(p, q) == -3

    q[:] = 0
    q[2] = q[-4] = q[9] = 10
    assert vm.peak_lag(p, q) == 2


def test_running_offsets():
    rng = np.random.default_rng(8)
    base = rng.integers(0, 32641, vm.LINES)
    turns = [0, 5, -3, 16, -16]
    position = 0
    profiles = []
    for turn in turns:
        position += turn
        profiles.append(np.roll(base, -position))
    offsets, lags = vm.frame_offsets(profiles)
    assert lags == [None, 5, -3, 16, -16]
    assert offsets == [0, 251, 254, 238, 254]


# LINE WRITER

def test_frame_acceptance():
    rng = np.random.default_rng(9)
    frame = rng.integers(0, 256, (vm.LINES, vm.SAMPLES)).astype(np.uint8)
    good = vm.frame_to_beats(frame, 0x1234)
    later = [(False, line, data, 0x9999) for _, line, data, _ in good[1:]]

    accepted, rejected = vm.accept_frames([good[0]] + later)
    assert rejected == 0 and len(accepted) == 1
    assert accepted[0][1] == 0x1234 and (accepted[0][0] == frame).all()

    stray = [(False, 0, 0, 0)] * 5
    cut = good[:100]
    wrong = list(good)
    wrong[4000] = (False, 3, wrong[4000][2], 0)
    accepted, rejected = vm.accept_frames(stray + cut + wrong + stray + good)
    assert rejected == 2 and len(accepted) == 1

    restarted = list(good)
    restarted[8191] = (True, 0, good[0][2], 0x0042)
    accepted, rejected = vm.accept_frames(restarted + good[1:])
    assert rejected == 1 and len(accepted) == 1 and accepted[0][1] == 0x0042


# SLICE SEQUENCING

def slices_per_pair(events):
    return [(rotation['slices'], rotation['empty_pair'])
            for rotation in vm.sequence_slices(events)]


def frames(*positions):
    return [('frame', z) for z in positions]


def test_sequence_decreasing():
    result = slices_per_pair([('commit', 0, 60, False)] + frames(100, 200, 150, 250))
    assert result == [([], False), ([(120, 51), (180, 204)], False),
                      ([], True), ([(240, 230)], False)]

    result = slices_per_pair([('commit', 0, 60, False)] + frames(100, 100, 130))
    assert result == [([], False), ([], True), ([(120, 170)], False)]


def test_sequence_pitch_zero():
    result = slices_per_pair([('commit', 0, 0, False)] + frames(100, 200, 150, 250))
    assert result == [([], False)] * 4

    result = slices_per_pair([('commit', 0, 60, False)] + frames(100, 200)
                             + [('commit', 0, 0, False)] + frames(300)
                             + [('commit', 10, 60, False)] + frames(400))
    assert [slices for slices, _ in result] == [[], [(120, 51), (180, 204)], [], [(310, 25), (370, 179)]]


def test_sequence_wrap():
    result = slices_per_pair([('commit', 0, 200, False)] + frames(65300, 100))
    assert result[1] == ([(0, 179)], False)

    result = slices_per_pair([('commit', 65000, 200, False)] + frames(65000, 65300, 100))
    assert result[1:] == [([(65000, 0), (65200, 170)], False), ([(65400, 76), (64, 228)], False)]


def test_sequence_restart():
    events = ([('commit', 0, 300, False)] + frames(20000, 20100)
              + [('commit', 0, 300, True)] + frames(0, 150, 300, 650))
    result = slices_per_pair(events)
    assert result == [([], False), ([], False), ([], False), ([(0, 0)], False),
                      ([], False), ([(300, 0), (600, 219)], False)]

    # plain commit keeps the grid
    events = [('commit', 0, 100, False)] + frames(0, 50) + [('commit', 0, 100, False)] + frames(150)
    assert slices_per_pair(events)[2] == ([(100, 128)], False)


# CASE FILES

def read_hex(name):
    return [int(line, 16) for line in (CASES / name).read_text().split()]


def test_case_files():
    beats = []
    for name, position in (('frame_a.hex', 1000), ('frame_b.hex', 1100)):
        words = read_hex(name)
        beats += [(i == 0, i // vm.BEATS_PER_LINE, word, position) for i, word in enumerate(words)]
    accepted, rejected = vm.accept_frames(beats)
    assert rejected == 0 and len(accepted) == 2
    (frame_a, _), (frame_b, _) = accepted
    assert (frame_a[:, 0] == 255).all()

    lag = vm.peak_lag(vm.profile(frame_b), vm.profile(frame_a))
    assert lag == 5

    values = dict(line.split(None, 1) for line in (CASES / 'cases.txt').read_text().splitlines()
                  if line and not line.startswith('#'))
    origin, pitch = int(values['origin']), int(values['pitch'])
    events = [('commit', origin, pitch, False)] + [('frame', samples, z) for samples, z in accepted]
    (z, weight, voxels), = vm.assemble(events)
    assert (z, weight) == (int(values['slice_z']), int(values['slice_weight']))
    expected = read_hex('slice_ab.hex')
    assert list(vm.slice_beats(voxels)) == expected

    spots = [line.split()[1:] for line in (CASES / 'cases.txt').read_text().splitlines()
             if line.startswith('spot ')]
    assert len(spots) > 5
    for x, y, value, beat, byte in (map(int, spot) for spot in spots):
        assert vm.voxel(frame_a, frame_b, 0, 251, weight, x, y) == value
        assert expected[beat] >> 8 * byte & 255 == value


# RING-DOWN RADIUS

def read_changes(name, base):
    words = list(base)
    beat = 0
    for token in (CASES / name).read_text().split():
        if token.startswith('@'):
            beat = int(token[1:], 16)
        else:
            words[beat] = int(token, 16)
            beat += 1
    return words


def case_frames():
    beats = []
    for name, position in (('frame_a.hex', 1000), ('frame_b.hex', 1100)):
        words = read_hex(name)
        beats += [(i == 0, i // vm.BEATS_PER_LINE, word, position) for i, word in enumerate(words)]
    (frame_a, _), (frame_b, _) = vm.accept_frames(beats)[0]
    return frame_a, frame_b


def test_ring_down_zero_is_base():
    rng = np.random.default_rng(10)
    frame_a = rng.integers(0, 256, (vm.LINES, vm.SAMPLES)).astype(np.uint8)
    frame_b = rng.integers(0, 256, (vm.LINES, vm.SAMPLES)).astype(np.uint8)
    base = vm.render_slice(frame_a, frame_b, 3, 250, 100)
    assert (vm.render_slice(frame_a, frame_b, 3, 250, 100, 0) == base).all()


def test_ring_down_taps():
    # Every sample distinct and non-zero, so a tap read from the wrong sample shows
    frame = np.tile(np.arange(vm.SAMPLES) + 10, (vm.LINES, 1))
    frame[7] += 100
    samples = np.arange(48)
    for ring_down in range(vm.RING_DOWN_MAX + 1):
        for fs, fl in ((0, 0), (8, 8), (15, 3)):
            theta = np.full(samples.shape, 16 * 6 + fl)
            r = 16 * samples + fs
            value = vm.plane_value(frame, theta, r, 0, ring_down)

            def tap(line, sample):
                return np.where(sample < ring_down, 0, frame[line, sample])
            a0 = tap(6, samples) * (16 - fs) + tap(6, samples + 1) * fs
            a1 = tap(7, samples) * (16 - fs) + tap(7, samples + 1) * fs
            assert (value == a0 * (16 - fl) + a1 * fl).all()

            # taps at r and r + 1 as in the base revision
            base = vm.plane_value(frame, theta, r, 0)
            assert (value[ring_down:] == base[ring_down:]).all()
            # at r - 1 only the taps at r remain
            if ring_down > 0:
                assert value[ring_down - 1] == fs * (frame[6, ring_down] * (16 - fl) + frame[7, ring_down] * fl)


def test_ring_down_both_planes():
    rng = np.random.default_rng(11)
    frame_a = rng.integers(1, 256, (vm.LINES, vm.SAMPLES)).astype(np.uint8)
    frame_b = rng.integers(1, 256, (vm.LINES, vm.SAMPLES)).astype(np.uint8)
    _, r = vm.polar(*vm.raster())
    for weight in (0, 255):
        voxels = vm.render_slice(frame_a, frame_b, 0, 0, weight, 20)
        base = vm.render_slice(frame_a, frame_b, 0, 0, weight)
        assert (voxels[r >> 4 < 19] == 0).all()
        assert (voxels[r >> 4 >= 20] == base[r >> 4 >= 20]).all()


def test_ring_down_sequence():
    # The radius alone changes between the third and fourth frame
    events = ([('commit', 30, 100, False, 16)] + frames(1000, 1010, 1100)
              + [('commit', 30, 100, False, 31)] + frames(1200))
    rotations = vm.sequence_slices(events)
    assert [rotation['ring_down'] for rotation in rotations] == [16, 16, 16, 31]
    plain = vm.sequence_slices([('commit', 30, 100, False)] + frames(1000, 1010, 1100)
                               + [('commit', 30, 100, False)] + frames(1200))
    assert [rotation['slices'] for rotation in rotations] == [rotation['slices'] for rotation in plain]
    assert all(rotation['ring_down'] == 0 for rotation in plain)

    # five bits
    assert vm.sequence_slices([('commit', 0, 60, False, 33)] + frames(100))[0]['ring_down'] == 1


def test_ring_down_case_files():
    frame_a, frame_b = case_frames()
    base = {'slice_ab.hex': read_hex('slice_ab.hex'), 'slice_ba.hex': read_hex('slice_ba.hex')}
    renders = {'slice_ab.hex': lambda ring_down: vm.render_slice(frame_a, frame_b, 0, 251, 76, ring_down),
               'slice_ba.hex': lambda ring_down: vm.render_slice(frame_b, frame_a, 251, 0, 56, ring_down)}
    lines = (CASES / 'cases.txt').read_text().splitlines()
    changes = [line.split()[1:] for line in lines if line.startswith('ring_down_changes ')]
    assert len(changes) == 4
    for name, ring_down, count in changes:
        base_name = name[:8] + '.hex'
        words = read_changes(name, base[base_name])
        assert words == list(vm.slice_beats(renders[base_name](int(ring_down))))
        assert sum(a != b for a, b in zip(words, base[base_name])) == int(count)

    spots = [list(map(int, line.split()[1:])) for line in lines if line.startswith('ring_down_spot ')]
    assert len(spots) == 6
    for ring_down, x, y, sample, fraction, value, base_value in spots:
        _, r = vm.polar(x, y)
        assert (r >> 4, r & 15) == (sample, fraction)
        assert vm.voxel(frame_a, frame_b, 0, 251, 76, x, y, ring_down) == value
        assert vm.voxel(frame_a, frame_b, 0, 251, 76, x, y) == base_value
        assert (value == base_value) == (sample == ring_down)


if __name__ == '__main__':
    failed = 0
    for name, check in sorted(globals().items()):
        if name.startswith('test_') and callable(check):
            try:
                check()
                print('PASS', name)
            except Exception as error:
                failed += 1
                print('FAIL', name, error)
    sys.exit(1 if failed else 0)
