import numpy as np

LINES = 256
SAMPLES = 128
BEATS_PER_LINE = SAMPLES // 4
BEATS_PER_FRAME = LINES * BEATS_PER_LINE
SIDE = 512
MAX_LAG = 16
RING_DOWN_MAX = 31

ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
RADIUS_SCALE = 19898


# RASTER AND FOLD

def raster():
    y, x = np.mgrid[0:SIDE, 0:SIDE].astype(np.int64)
    return x, y


def fold(x, y):
    u = 2 * np.asarray(x, dtype=np.int64) - 511
    v = 511 - 2 * np.asarray(y, dtype=np.int64)
    swap = np.abs(v) > np.abs(u)
    a = np.maximum(np.abs(u), np.abs(v))
    b = np.minimum(np.abs(u), np.abs(v))
    return u, v, swap, a, b


# CORDIC VECTORING

def cordic(a, b):
    x = 8 * np.asarray(a, dtype=np.int64)
    y = 8 * np.asarray(b, dtype=np.int64)
    z = np.zeros_like(x)
    for i, step in enumerate(ATAN_TABLE):
        up = y >= 0
        x, y, z = (np.where(up, x + (y >> i), x - (y >> i)),
                   np.where(up, y - (x >> i), y + (x >> i)),
                   np.where(up, z + step, z - step))
    phi = np.clip((z + 8) >> 4, 0, 512)
    r = (x * RADIUS_SCALE + 32768) >> 16
    return phi, r


# UNFOLD

def unfold(u, v, swap, phi):
    right = u > 0
    up = v > 0
    straight = np.select(
        [right & up, ~right & up, ~right & ~up],
        [phi, 2048 - phi, 2048 + phi],
        4096 - phi)
    swapped = np.select(
        [right & up, ~right & up, ~right & ~up],
        [1024 - phi, 1024 + phi, 3072 - phi],
        3072 + phi)
    return np.where(swap, swapped, straight) % 4096


def polar(x, y):
    u, v, swap, a, b = fold(x, y)
    phi, r = cordic(a, b)
    return unfold(u, v, swap, phi), r


# SAMPLE FETCH AND BILINEAR

def plane_value(frame, theta, r, offset, ring_down=0):
    # Columns past sample 127 are zero, so s + 1 = 128 never wraps to the
    # ring-down echo at sample 0. The corners reach s = 181.
    padded = np.zeros((LINES, 2 * SAMPLES), dtype=np.int64)
    padded[:, :SAMPLES] = frame

    # Samples below the ring-down radius are zero too. Each tap is judged by
    # its own sample, so s = r - 1 still reads its tap at s + 1 = r.
    padded[:, :ring_down] = 0

    angle = (theta + 16 * offset) % 4096
    line = angle >> 4
    fl = angle & 15
    sample = r >> 4
    fs = r & 15
    next_line = (line + 1) % LINES

    v00 = padded[line, sample]
    v01 = padded[line, sample + 1]
    v10 = padded[next_line, sample]
    v11 = padded[next_line, sample + 1]

    a0 = v00 * (16 - fs) + v01 * fs
    a1 = v10 * (16 - fs) + v11 * fs
    return a0 * (16 - fl) + a1 * fl


# BLEND

def blend(p_a, p_b, weight):
    return (p_a * (256 - weight) + p_b * weight + 32768) >> 16


def voxel(frame_a, frame_b, offset_a, offset_b, weight, x, y, ring_down=0):
    theta, r = polar(x, y)
    p_a = plane_value(frame_a, theta, r, offset_a, ring_down)
    p_b = plane_value(frame_b, theta, r, offset_b, ring_down)
    return int(blend(p_a, p_b, weight))


def render_slice(frame_a, frame_b, offset_a, offset_b, weight, ring_down=0):
    theta, r = polar(*raster())
    p_a = plane_value(frame_a, theta, r, offset_a, ring_down)
    p_b = plane_value(frame_b, theta, r, offset_b, ring_down)
    return blend(p_a, p_b, weight).astype(np.uint8)


# BEAT PACKING

def pack_bytes(values):
    quads = np.asarray(values, dtype=np.uint32).reshape(-1, 4)
    return quads[:, 0] | quads[:, 1] << 8 | quads[:, 2] << 16 | quads[:, 3] << 24


def unpack_bytes(words):
    words = np.asarray(words, dtype=np.uint32)
    return np.stack([(words >> shift) & 255 for shift in (0, 8, 16, 24)], axis=1).reshape(-1)


def frame_beats(frame):
    return pack_bytes(frame.reshape(-1))


def slice_beats(voxels):
    return pack_bytes(voxels.reshape(-1))


# LINE WRITER

def accept_frames(beats):
    """Beats are (frame_start, line, data, position) tuples in transfer order.
    Returns the accepted frames as (samples, position) and the rejected count."""
    accepted = []
    rejected = 0
    words = None
    for start, line, data, position in beats:
        if start:
            if words is not None:
                rejected += 1
            words, frame_position, in_order = [], position & 0xFFFF, True
        elif words is None:
            continue

        if line != len(words) // BEATS_PER_LINE:
            in_order = False
        words.append(data)

        if len(words) == BEATS_PER_FRAME:
            if in_order:
                samples = unpack_bytes(words).reshape(LINES, SAMPLES).astype(np.uint8)
                accepted.append((samples, frame_position))
            else:
                rejected += 1
            words = None
    return accepted, rejected


def frame_to_beats(frame, position):
    data = frame_beats(frame)
    return [(i == 0, i // BEATS_PER_LINE, int(data[i]), position) for i in range(BEATS_PER_FRAME)]


# DRIFT ESTIMATOR

def profile(frame):
    return np.asarray(frame, dtype=np.int64).sum(axis=1)


def correlation(p, q):
    p = np.asarray(p, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    return {k: int(np.dot(p, np.roll(q, -k))) for k in range(-MAX_LAG, MAX_LAG + 1)}


def peak_lag(p, q):
    scores = correlation(p, q)
    best = max(scores.values())
    return min((k for k in scores if scores[k] == best), key=lambda k: (abs(k), k))


def frame_offsets(profiles):
    """Offsets and peak lags of the accepted frames since a core reset.
    The first frame has no lag (None)."""
    offsets, lags = [], []
    for index, p in enumerate(profiles):
        if index == 0:
            offsets.append(0)
            lags.append(None)
            continue
        lag = peak_lag(p, profiles[index - 1])
        offsets.append((offsets[-1] - lag) % LINES)
        lags.append(lag)
    return offsets, lags


# SLICE SEQUENCING

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sequence_slices(events):
    """Events are ('frame', position) for each accepted frame and
    ('commit', origin, pitch, restart) for each COMMIT write, with the
    ring-down radius as a fifth item in the ring-down revision (0 if left
    out). Returns one entry per rotation with the pair, its slices as
    (z, weight), the empty_pair outcome and the applied radius."""
    committed = {'origin': 0, 'pitch': 0, 'restart': 0, 'ring_down': 0}
    applied_restart = None
    held = []
    next_position = 0
    started = False
    rotations = []

    for event in events:
        if event[0] == 'commit':
            _, origin, pitch, restart = event[:4]
            committed['origin'] = origin & 0xFFFF
            committed['pitch'] = pitch & 0xFFFF
            committed['ring_down'] = (event[4] if len(event) > 4 else 0) & RING_DOWN_MAX
            if restart:
                committed['restart'] = (committed['restart'] + 1) % 16
            continue

        held = (held + [event[1] & 0xFFFF])[-2:]
        origin, pitch, restart = committed['origin'], committed['pitch'], committed['restart']
        restarted = applied_restart is not None and restart != applied_restart
        applied_restart = restart
        entry = {'pair': tuple(held), 'slices': [], 'empty_pair': False,
                 'ring_down': committed['ring_down']}
        rotations.append(entry)

        # held frames, restart, pitch, order
        if len(held) < 2:
            continue
        if restarted or pitch == 0:
            started = False
            continue
        z_a, z_b = held
        span = signed16(z_b - z_a)
        if span <= 0:
            entry['empty_pair'] = True
            continue

        # first grid position
        ref = next_position if started else origin
        distance = signed16(z_a - ref)
        if distance > 0:
            next_position = (z_a + (pitch - distance % pitch) % pitch) & 0xFFFF
        else:
            next_position = ref
        started = True

        # slices of the pair
        while (next_position - z_a) & 0xFFFF < span:
            step = (next_position - z_a) & 0xFFFF
            entry['slices'].append((next_position, 256 * step // span))
            next_position = (next_position + pitch) & 0xFFFF

    return rotations


# WHOLE BLOCK

def assemble(events):
    """Events are ('frame', samples, position) for each accepted frame and
    ('commit', origin, pitch, restart[, ring_down]). Returns the slices in
    output order as (z, weight, voxels)."""
    frames, profiles, offsets, sequence = [], [], [], []
    for event in events:
        if event[0] == 'frame':
            _, samples, position = event
            frames.append(np.asarray(samples, dtype=np.uint8))
            profiles.append(profile(samples))
            sequence.append(('frame', position))
        else:
            sequence.append(event)
    offsets, _ = frame_offsets(profiles)

    slices = []
    for index, rotation in enumerate(sequence_slices(sequence)):
        for z, weight in rotation['slices']:
            voxels = render_slice(frames[index - 1], frames[index],
                                  offsets[index - 1], offsets[index], weight,
                                  rotation['ring_down'])
            slices.append((z, weight, voxels))
    return slices
