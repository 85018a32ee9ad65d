import pathlib
import sys

import numpy as np

import volume_model as vm

CASES = pathlib.Path(__file__).resolve().parent.parent / 'tests' / 'cases'

TURN = 5
POSITION_A = 1000
POSITION_B = 1100
ORIGIN = 30
PITCH = 100
RING_DOWN_RADII = (1, 16, 31)
RING_DOWN_CHANGE = (16, 31)
RESET_BEAT = 100 * vm.BEATS_PER_LINE + 16
CUT_BEATS = 1000
LATE_ORIGIN = 0
LATE_PITCH = 50


# FRAME CONTENT

def make_frame_a():
    rng = np.random.default_rng(20240)
    sample = np.arange(vm.SAMPLES)
    frame = np.zeros((vm.LINES, vm.SAMPLES))

    # tissue falling off with depth, uneven from line to line, dark lumen
    line_gain = rng.uniform(0.5, 1.5, (vm.LINES, 1))
    frame[:] = line_gain * (40 + 50 * np.exp(-sample / 70.0))
    frame[:, 1:14] = 6

    # wedges of unequal width and depth
    frame[18:27, 16:110] = 205
    frame[88:92, 30:95] = 185
    frame[197:212, 40:88] = 160

    # calcified arc with its acoustic shadow
    frame[136:184, 52:66] = 235
    frame[136:184, 66:] = 12

    frame += rng.integers(0, 48, frame.shape)
    frame = np.clip(frame, 0, 255).astype(np.uint8)
    frame[:, 0] = 255
    return frame


def make_frame_b(frame_a):
    rng = np.random.default_rng(20241)
    frame = np.roll(frame_a, -TURN, axis=0).astype(np.int64)

    # brighter with depth, fresh texture in the low bits
    gain = 1.0 + 0.25 * np.arange(vm.SAMPLES) / (vm.SAMPLES - 1)
    frame = np.clip(np.floor(frame * gain), 0, 255).astype(np.int64)
    frame = (frame & ~7) | rng.integers(0, 8, frame.shape)
    frame[:, 0] = 255
    return frame.astype(np.uint8)


# OUTPUT

def write_hex(name, words):
    text = ''.join('%08x\n' % word for word in words)
    (CASES / name).write_text(text)


# Beats that differ from a base slice, as $readmemh address records, one
# record for each run of consecutive beats.
def write_changes(name, base, changed):
    base = np.asarray(base)
    changed = np.asarray(changed)
    text = ''
    previous = -2
    for beat in np.flatnonzero(changed != base):
        if beat != previous + 1:
            text += '@%x\n' % beat
        text += '%08x\n' % changed[beat]
        previous = beat
    (CASES / name).write_text(text)
    return int((changed != base).sum())


def scenario_lines(name, events):
    lines = []
    for index, rotation in enumerate(vm.sequence_slices(events)):
        pair = ' '.join(str(z) for z in rotation['pair'])
        slices = ' '.join('%d/%d' % (z, weight) for z, weight in rotation['slices']) or '-'
        empty = ' empty_pair' if rotation['empty_pair'] else ''
        lines.append('%s rotation %d pair %s slices %s%s' % (name, index, pair, slices, empty))
    return lines


def main():
    CASES.mkdir(parents=True, exist_ok=True)

    # frames and drift
    frame_a = make_frame_a()
    frame_b = make_frame_b(frame_a)

    profile_a = vm.profile(frame_a)
    profile_b = vm.profile(frame_b)
    scores = vm.correlation(profile_b, profile_a)
    lag = vm.peak_lag(profile_b, profile_a)
    runner_up = max(score for k, score in scores.items() if k != lag)
    print('peak lag %+d, C(peak) %d, next best %d' % (lag, scores[lag], runner_up))
    if lag != TURN:
        sys.exit('frame B gives lag %d, expected %d' % (lag, TURN))

    offsets, _ = vm.frame_offsets([profile_a, profile_b])
    offset_a, offset_b = offsets

    # slice of the pair
    rotations = vm.sequence_slices([('commit', ORIGIN, PITCH, False),
                                    ('frame', POSITION_A), ('frame', POSITION_B)])
    (z, weight), = rotations[-1]['slices']
    voxels = vm.render_slice(frame_a, frame_b, offset_a, offset_b, weight)
    only_a = vm.render_slice(frame_a, frame_a, offset_a, offset_a, 0)
    only_b = vm.render_slice(frame_b, frame_b, offset_b, offset_b, 0)
    print('slice z %d weight %d, voxels differing from A only %d, from B only %d'
          % (z, weight, (voxels != only_a).sum(), (voxels != only_b).sum()))
    if (voxels == only_a).all() or (voxels == only_b).all():
        sys.exit('the blend equals one of the frames')

    write_hex('frame_a.hex', vm.frame_beats(frame_a))
    write_hex('frame_b.hex', vm.frame_beats(frame_b))
    write_hex('slice_ab.hex', vm.slice_beats(voxels))

    # Plane ring: with B at 1,010 the first pair renders nothing, so the
    # later pairs put plane 2 in role B and then plane 2 and plane 0 in roles
    # A and B. The second of those slices equals slice_ab.
    ring_positions = (POSITION_A, POSITION_A + 10, POSITION_B, POSITION_B + 100)
    ring = vm.sequence_slices([('commit', ORIGIN, PITCH, False)]
                              + [('frame', position) for position in ring_positions])
    ring_slices = [slice_ for rotation in ring for slice_ in rotation['slices']]
    ring_offsets, _ = vm.frame_offsets([profile_a, profile_b, profile_a, profile_b])
    if len(ring_slices) != 2 or ring_slices[1][1] != weight or ring_offsets != [offset_a, offset_b] * 2:
        sys.exit('unexpected ring sequence %s, offsets %s' % (ring_slices, ring_offsets))
    ring_z, ring_weight = ring_slices[0]
    ring_voxels = vm.render_slice(frame_b, frame_a, offset_b, offset_a, ring_weight)
    write_hex('slice_ba.hex', vm.slice_beats(ring_voxels))

    # Core reset while line 100 arrives. Frames are counted afresh, the rest
    # of the cut frame comes without a start and is dropped, a frame cut
    # short and a frame whose first beat names line 1 are rejected, and the
    # pair after them renders slice_ab.
    noise = np.zeros((vm.LINES, vm.SAMPLES), dtype=np.uint8)
    bad_line = vm.frame_to_beats(noise, 5000)
    bad_line[0] = (True, 1) + bad_line[0][2:]
    reset_beats = (vm.frame_to_beats(frame_b, POSITION_B)[RESET_BEAT:]
                   + vm.frame_to_beats(noise, 4000)[:CUT_BEATS]
                   + bad_line
                   + vm.frame_to_beats(frame_a, POSITION_A)
                   + vm.frame_to_beats(frame_b, POSITION_B))
    reset_frames, reset_rejected = vm.accept_frames(reset_beats)
    reset_slices = vm.assemble([('commit', ORIGIN, PITCH, False)]
                               + [('frame', samples, position) for samples, position in reset_frames])
    if (reset_rejected != 2 or len(reset_slices) != 1 or reset_slices[0][:2] != (z, weight)
            or (reset_slices[0][2] != voxels).any()):
        sys.exit('unexpected frames or slices after the core reset')

    # ORIGIN and PITCH committed while the ring's slice at 1,030 renders. The
    # pair in flight keeps pitch 100, and the next one keeps the running
    # grid with the new pitch and renders slice_ab again at 1,130.
    commit_slices = vm.assemble([('commit', ORIGIN, PITCH, False)]
                                + [('frame', frame, position) for frame, position
                                   in zip((frame_a, frame_b, frame_a), ring_positions[:3])]
                                + [('commit', LATE_ORIGIN, LATE_PITCH, False),
                                   ('frame', frame_b, ring_positions[3])])
    if (len(commit_slices) != 3 or commit_slices[0][:2] != ring_slices[0]
            or (commit_slices[0][2] != ring_voxels).any() or commit_slices[1][:2] != ring_slices[1]
            or (commit_slices[1][2] != voxels).any()):
        sys.exit('unexpected slices with a commit during rendering')

    # spot voxels
    theta, radius = vm.polar(*vm.raster())
    spots = [(255, 255), (256, 256), (0, 0), (511, 511), (511, 255), (0, 256), (255, 0), (256, 511)]
    wedge = np.argwhere((radius >> 4 > 40) & (radius >> 4 < 80)
                        & ((theta + 16 * offset_a) % 4096 >> 4 == 22))
    spots.append(tuple(int(value) for value in wedge[len(wedge) // 2][::-1]))
    shadow = np.argwhere((radius >> 4 > 80) & (radius >> 4 < 120)
                         & ((theta + 16 * offset_a) % 4096 >> 4 == 160))
    spots.append(tuple(int(value) for value in shadow[len(shadow) // 2][::-1]))

    # An edge voxel at s = 127 with a large fs reads the ring-down echo if
    # sample 128 wraps to sample 0.
    edge = np.where(radius >> 4 == 127, radius & 15, 0)
    ring = np.argwhere(edge == edge.max())
    spots.append(tuple(int(value) for value in ring[0][::-1]))

    # sequencing scenarios
    s1 = [('commit', 0, 60, False)] + [('frame', z) for z in (100, 200, 150, 250)]
    s2 = [('commit', 0, 0, False)] + [('frame', z) for z in (100, 200, 150, 250)]
    s3 = [('commit', 0, 200, False)] + [('frame', z) for z in (65300, 100)]
    s4 = ([('commit', 0, 300, False), ('frame', 20000), ('frame', 20100),
           ('commit', 0, 300, True)] + [('frame', z) for z in (0, 150, 300)])
    s5 = [('commit', 65000, 200, False)] + [('frame', z) for z in (65000, 65300, 100)]

    lines = [
        '# generated by model/make_cases.py from model/volume_model.py',
        '',
        '# frames and drift',
        'frame_beats %d' % vm.BEATS_PER_FRAME,
        'frame_turn %d' % TURN,
        'position_a %d' % POSITION_A,
        'position_b %d' % POSITION_B,
        'peak_lag %d' % lag,
        'lag_field 0x%02x' % (lag & 63),
        'offset_a %d' % offset_a,
        'offset_b %d' % offset_b,
        'correlation_peak %d' % scores[lag],
        'correlation_next %d' % runner_up,
        '',
        '# status after the pair, the first frame counting as no estimate',
        'frames_register 0x%08x' % 2,
        'drift_register 0x%08x' % (1 << 16 | (lag & 63) << 8 | offset_b),
        'slices_register 0x%08x' % (z << 16 | 1),
        '',
        '# slice of the pair',
        'origin %d' % ORIGIN,
        'pitch %d' % PITCH,
        'slice_z %d' % z,
        'slice_weight %d' % weight,
        'slice_beats %d' % (vm.SIDE * vm.SIDE // 4),
        '',
        '# plane ring: frames A, B, A, B at %s' % ', '.join(str(p) for p in ring_positions),
        'ring_slices %s' % ' '.join('%d/%d' % slice_ for slice_ in ring_slices),
        'ring_first_slice slice_ba.hex (A role: frame B, offset %d; B role: frame A, offset %d)'
        % (offset_b, offset_a),
        'ring_second_slice slice_ab.hex',
        '',
        '# spot voxels: x y voxel beat byte',
    ]
    for x, y in spots:
        lines.append('spot %d %d %d %d %d' % (x, y, voxels[y, x], 128 * y + x // 4, x % 4))

    lines += [
        '',
        '# core reset at beat %d (line %d) of frame B, then the rest of B, a frame cut'
        % (RESET_BEAT, RESET_BEAT // vm.BEATS_PER_LINE),
        '# after %d beats, a frame starting at line 1, and A and B' % CUT_BEATS,
        'reset_frames_register 0x%08x' % (reset_rejected << 16 | len(reset_frames)),
        'reset_slices %s' % ' '.join('%d/%d' % slice_[:2] for slice_ in reset_slices),
        'reset_slice slice_ab.hex',
        '',
        '# plane ring with origin %d and pitch %d committed during the slice at %d'
        % (LATE_ORIGIN, LATE_PITCH, ring_slices[0][0]),
        'commit_slices %s' % ' '.join('%d/%d' % slice_[:2] for slice_ in commit_slices),
        'commit_first_slice slice_ba.hex',
        'commit_second_slice slice_ab.hex',
    ]

    lines += ['', '# sequencing: rotation, pair (A B), slices as z/weight']
    lines += scenario_lines('S1', s1)
    lines += scenario_lines('S2', s2)
    lines += scenario_lines('S3', s3)
    lines += scenario_lines('S4', s4)
    lines += scenario_lines('S5', s5)

    # ring-down revision
    base_ab = vm.slice_beats(voxels)
    base_ba = vm.slice_beats(ring_voxels)
    ring_slices_ab = {}
    lines += ['', '# ring-down revision: file, radius, beats that differ from the base slice']
    for ring_down in RING_DOWN_RADII:
        name = 'slice_ab_ring_%02d.hex' % ring_down
        ring_slices_ab[ring_down] = vm.render_slice(frame_a, frame_b, offset_a, offset_b, weight, ring_down)
        changes = write_changes(name, base_ab, vm.slice_beats(ring_slices_ab[ring_down]))
        lines.append('ring_down_changes %s %d %d' % (name, ring_down, changes))
    first, second = RING_DOWN_CHANGE
    name = 'slice_ba_ring_%02d.hex' % first
    ring_slice_ba = vm.render_slice(frame_b, frame_a, offset_b, offset_a, ring_weight, first)
    changes = write_changes(name, base_ba, vm.slice_beats(ring_slice_ba))
    lines.append('ring_down_changes %s %d %d' % (name, first, changes))

    # A voxel at s = r - 1 blends its zero taps at s with its taps at
    # s + 1 = r, and a voxel at s = r reads all four as the base does.
    lines += ['', '# ring-down spot voxels of slice_ab: radius x y sample fraction voxel base']
    for ring_down in RING_DOWN_RADII:
        for sample in (ring_down - 1, ring_down):
            y, x = (int(value) for value in np.argwhere((radius >> 4 == sample) & (radius & 15 >= 8))[0])
            lines.append('ring_down_spot %d %d %d %d %d %d %d'
                         % (ring_down, x, y, sample, radius[y, x] & 15, ring_slices_ab[ring_down][y, x], voxels[y, x]))

    # The radius alone is committed while the plane-ring case renders its
    # first slice. That pair keeps its radius and the next one takes the new.
    change = ([('commit', ORIGIN, PITCH, False, first)]
              + [('frame', position) for position in ring_positions[:3]]
              + [('commit', ORIGIN, PITCH, False, second), ('frame', ring_positions[3])])
    lines += ['', '# ring-down change: rotation, pair (A B), slices as z/weight, applied radius']
    for index, rotation in enumerate(vm.sequence_slices(change)):
        pair = ' '.join(str(z) for z in rotation['pair'])
        slices = ' '.join('%d/%d' % slice_ for slice_ in rotation['slices']) or '-'
        lines.append('R1 rotation %d pair %s slices %s ring_down %d' % (index, pair, slices, rotation['ring_down']))

    (CASES / 'cases.txt').write_text('\n'.join(lines) + '\n')
    print('\n'.join(line for line in lines if line.startswith('S')))


if __name__ == '__main__':
    main()
