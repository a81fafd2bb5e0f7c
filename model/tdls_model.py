# ------------------------------------------------------------------
# tdls_model.py
# Bit-exact reference model of tenaya_dls
# ------------------------------------------------------------------

"""Reference model of the Tenaya-DLS data path.

Images are lists of rows. A rear point is a tuple (error, target,
estimate), a blur point a tuple (drive, blur), a pixel a tuple
(R, G, B) of 16-bit values and a panel pixel a tuple of 12-bit codes.
"""

# ==================================================================
# Limits and defaults
# ==================================================================

MAX_WIDTH = 960
MAX_HEIGHT = 540

DEFAULT_KERNEL = (1120, 896, 448, 128, 16)
DEFAULT_GAIN = 0x800
DEFAULT_FLOOR = 4
DEFAULT_PASSES = 12


def sat16(value):
    return max(0, min(65535, value))


def clamp(index, count):
    return max(0, min(count - 1, index))


def drive(estimate):
    return min(4095, (estimate + 8) >> 4)


def size_valid(width, height):
    return 4 <= width <= MAX_WIDTH and width % 4 == 0 and 1 <= height <= MAX_HEIGHT


# ==================================================================
# Statistics
# ==================================================================

def target_of(block_max):
    return min(4095, (block_max + 15) >> 4)


def statistics(pixels, width, height):
    """Target points of a 4W x 4H frame, as (0, T, 16 T)."""
    points = []
    for row in range(height):
        line = []
        for col in range(width):
            block_max = 0
            for y in range(4 * row, 4 * row + 4):
                for x in range(4 * col, 4 * col + 4):
                    block_max = max(block_max, max(pixels[y][x]))
            target = target_of(block_max)
            line.append((0, target, 16 * target))
        points.append(line)
    return points


# ==================================================================
# Filters
# ==================================================================

def filter_taps(values, index, count, kernel):
    total = kernel[0] * values[clamp(index, count)]
    for k in range(1, 5):
        total += kernel[k] * (values[clamp(index - k, count)] + values[clamp(index + k, count)])
    return sat16((total + 2048) >> 12)


def blur_image(inputs, width, height, kh, kv, rows):
    """Separable 9x9 blur of rows 0..rows-1, with clamped borders."""
    blurred = []
    for row in range(rows):
        vertical = []
        for col in range(width):
            column = [inputs[r][col] for r in range(height)]
            vertical.append(filter_taps(column, row, height, kv))
        blurred.append([filter_taps(vertical, col, width, kh) for col in range(width)])
    return blurred


# ==================================================================
# Correcting pass
# ==================================================================

def residual(target, blur, floor):
    target16 = 16 * target
    floor_blur = (floor * blur) >> 12
    if target16 > blur:
        return target16 - blur
    if target16 < floor_blur:
        return target16 - floor_blur
    return 0


def correct(point, blur, gain, floor):
    error, target, estimate = point
    total = gain * residual(target, blur, floor) + error
    step = (total + 2048) >> 12
    remainder = total - 4096 * step
    moved = estimate + step
    if moved < 0:
        return (0, target, 0)
    if moved > 65535:
        return (0, target, 65535)
    return (remainder, target, moved)


def correcting_pass(points, width, height, kh=DEFAULT_KERNEL, kv=DEFAULT_KERNEL,
                    gain=DEFAULT_GAIN, floor=DEFAULT_FLOOR):
    estimates = [[point[2] for point in line] for line in points]
    blurred = blur_image(estimates, width, height, kh, kv, height)
    return [[correct(points[r][c], blurred[r][c], gain, floor) for c in range(width)]
            for r in range(height)]


# ==================================================================
# Blur pass
# ==================================================================

def blur_pass(points, width, height, kh=DEFAULT_KERNEL, kv=DEFAULT_KERNEL):
    """Blur points (drive of row r - 1, blur of row r) for r = 0..H."""
    shown = [[16 * drive(point[2]) for point in line] for line in points]
    vertical_rows = height + 1
    blurred = []
    for row in range(vertical_rows):
        vertical = []
        for col in range(width):
            column = [shown[r][col] for r in range(height)]
            vertical.append(filter_taps(column, row, height, kv))
        blurred.append([filter_taps(vertical, col, width, kh) for col in range(width)])
    beats = []
    for row in range(vertical_rows):
        above = clamp(row - 1, height)
        beats.append([(drive(points[above][col][2]), blurred[row][col]) for col in range(width)])
    return beats


def frame_passes(points, width, height, passes=DEFAULT_PASSES, kh=DEFAULT_KERNEL,
                 kv=DEFAULT_KERNEL, gain=DEFAULT_GAIN, floor=DEFAULT_FLOOR):
    """Every pass of one frame: the correcting results and the blur points."""
    results = []
    current = points
    for _ in range(passes):
        current = correcting_pass(current, width, height, kh, kv, gain, floor)
        results.append(current)
    return results, blur_pass(current, width, height, kh, kv)


# ==================================================================
# Clipped points
# ==================================================================

def clip_counts(points, width, height, kh=DEFAULT_KERNEL, kv=DEFAULT_KERNEL, floor=DEFAULT_FLOOR):
    """Points of one correcting pass that clip at full open and at the floor."""
    estimates = [[point[2] for point in line] for line in points]
    blurred = blur_image(estimates, width, height, kh, kv, height)
    full_open = 0
    at_floor = 0
    for r in range(height):
        for c in range(width):
            value = residual(points[r][c][1], blurred[r][c], floor)
            full_open += value > 0
            at_floor += value < 0
    return full_open, at_floor


def run_clip_counts(points, results, width, height, kh=DEFAULT_KERNEL, kv=DEFAULT_KERNEL,
                    floor=DEFAULT_FLOOR):
    """Clip counts of the last correcting pass of a run, (0, 0) with PASSES = 0.

    points is the first pass's input and results the output of every
    correcting pass, as frame_passes returns them.
    """
    if not results:
        return (0, 0)
    last_input = results[-2] if len(results) > 1 else points
    return clip_counts(last_input, width, height, kh, kv, floor)


def clipped_register(points, results, width, height, kh=DEFAULT_KERNEL, kv=DEFAULT_KERNEL,
                     floor=DEFAULT_FLOOR):
    """CLIPPED after a run: points whose residual was not zero in its last pass."""
    return sum(run_clip_counts(points, results, width, height, kh, kv, floor))


# ==================================================================
# Front solver
# ==================================================================

ROW_WEIGHTS = ((-1, 3, 5), (-1, 1, 7), (0, 7, 1), (0, 5, 3))


def seed(index):
    centre = 32768 + 512 * index + 256
    return (2 * 2 ** 31 + centre) // (2 * centre)


SEED_TABLE = tuple(seed(index) for index in range(64))


def leading_zeros16(value):
    count = 0
    while count < 16 and not (value >> (15 - count)) & 1:
        count += 1
    return count


def recip(value):
    """Normalized reciprocal: (R, n) with R about 2^31 / (value << n)."""
    shift = leading_zeros16(value)
    mantissa = (value << shift) & 0xFFFF
    first = SEED_TABLE[(mantissa >> 9) & 63]
    correction = 2 ** 32 - mantissa * first
    return min(65535, (first * correction) >> 31), shift


def interpolated_blur(blur, width, height, y, x):
    base_row, upper_row_weight, lower_row_weight = ROW_WEIGHTS[y & 3]
    base_col, left_weight, right_weight = ROW_WEIGHTS[x & 3]
    row_a = clamp((y >> 2) + base_row, height)
    row_b = clamp((y >> 2) + base_row + 1, height)
    col_a = clamp((x >> 2) + base_col, width)
    col_b = clamp((x >> 2) + base_col + 1, width)
    top = left_weight * blur[row_a][col_a] + right_weight * blur[row_a][col_b]
    bottom = left_weight * blur[row_b][col_a] + right_weight * blur[row_b][col_b]
    total = upper_row_weight * top + lower_row_weight * bottom
    return max(1, (total + 32) >> 6)


def panel_code(channel, reciprocal, shift):
    product = channel * reciprocal
    scale = 19 - shift
    return min(4095, (product + (1 << (scale - 1))) >> scale)


def front_solver(pixels, beats, width, height):
    """Front codes of a 4W x 4H frame and its H x W rear cells."""
    blur = [[beat[1] for beat in beats[row]] for row in range(height)]
    front = []
    for y in range(4 * height):
        line = []
        for x in range(4 * width):
            reciprocal, shift = recip(interpolated_blur(blur, width, height, y, x))
            line.append(tuple(panel_code(channel, reciprocal, shift) for channel in pixels[y][x]))
        front.append(line)
    rear = [[beats[row + 1][col][0] for col in range(width)] for row in range(height)]
    return front, rear


# ==================================================================
# Packing
# ==================================================================

def pack_point(point):
    error, target, estimate = point
    return ((error & 0xFFF) << 28) | ((target & 0xFFF) << 16) | (estimate & 0xFFFF)


def unpack_point(word):
    error = (word >> 28) & 0xFFF
    if error & 0x800:
        error -= 0x1000
    return (error, (word >> 16) & 0xFFF, word & 0xFFFF)


def pack_record(left, right):
    return (pack_point(right) << 40) | pack_point(left)


def pack_beat(beat):
    return ((beat[0] & 0xFFF) << 16) | (beat[1] & 0xFFFF)


def pack_blur_record(left, right):
    return (pack_beat(right) << 32) | pack_beat(left)


def pack_pixel(pixel):
    return (pixel[0] << 32) | (pixel[1] << 16) | pixel[2]


def pack_front(code):
    return (code[0] << 24) | (code[1] << 12) | code[2]


def records(points):
    """Raster order records of a point image, two points each."""
    return [pack_record(line[c], line[c + 1]) for line in points for c in range(0, len(line), 2)]


def blur_records(beats):
    return [pack_blur_record(line[c], line[c + 1]) for line in beats for c in range(0, len(line), 2)]


# ==================================================================
# Memory BIST
# ==================================================================

MARCH_C_MINUS = (
    ("up", ("w0",)),
    ("up", ("r0", "w1")),
    ("up", ("r1", "w0")),
    ("down", ("r0", "w1")),
    ("down", ("r1", "w0")),
    ("up", ("r0",)),
)


def march_operations(depth=256):
    """March C- as (operation, address) in issue order."""
    sequence = []
    for direction, elements in MARCH_C_MINUS:
        addresses = range(depth) if direction == "up" else range(depth - 1, -1, -1)
        for address in addresses:
            for element in elements:
                sequence.append((element, address))
    return sequence


def march_first_failure(fault, depth=256, width=128):
    """First failing read address of March C- on a memory with one fault.

    fault is None or a tuple:
    ("stuck", address, bit, value)          cell stuck at value
    ("transition", address, bit, value)     cell cannot change to value
    ("decoder", address, alias)             writes to address also reach alias
    ("coupling", aggressor, victim, bit)    a write to aggressor inverts victim's bit
    """
    ones = (1 << width) - 1
    memory = [0] * depth
    for operation, address in march_operations(depth):
        if operation[0] == "r":
            expected = ones if operation[1] == "1" else 0
            if read_cell(memory, fault, address) != expected:
                return address
            continue
        data = ones if operation[1] == "1" else 0
        write_cell(memory, fault, address, data)
    return None


def write_cell(memory, fault, address, data):
    kind = fault[0] if fault else None
    old = memory[address]
    memory[address] = data
    if kind == "transition" and fault[1] == address:
        bit = 1 << fault[2]
        if fault[3] and not old & bit:
            memory[address] &= ~bit
        if not fault[3] and old & bit:
            memory[address] |= bit
    if kind == "decoder" and fault[1] == address:
        memory[fault[2]] = data
    if kind == "coupling" and fault[1] == address:
        memory[fault[2]] ^= 1 << fault[3]


def read_cell(memory, fault, address):
    word = memory[address]
    if fault and fault[0] == "stuck" and fault[1] == address:
        bit = 1 << fault[2]
        word = word | bit if fault[3] else word & ~bit
    return word
