ID = 0x0000
COMMAND = 0x0004
STATUS = 0x0008
IRQ_ENABLE = 0x000C
BIST_FAIL = 0x0010

TILE_SIZE = 0x0040
INC_X = 0x0044
INC_Y = 0x0048
CLIP_LIMIT = 0x004C
GRAIN_APPLY = 0x0050
LUMA_CLIP = 0x0054
CHROMA_CLIP = 0x0058
RATIO = 0x005C
RANGE_FLOOR = 0x0060
SCALE_SHIFT = 0x0064
RANGE_WEIGHT = 0x0080
SCALE_POINT = 0x00C0
GRAIN_SEED = 0x0140
GRAIN_PARAM = 0x0144
AR_COEFF = 0x0180
GAUSSIAN = 0x2000

ID_VALUE = 0x544D0100

COMMAND_COMMIT = 1 << 0
COMMAND_GRAIN = 1 << 1
COMMAND_BIST = 1 << 2

STATUS_SOF_EARLY = 1 << 0
STATUS_BIST_DONE = 1 << 1
STATUS_GRAIN_DONE = 1 << 2
STATUS_APPLIED = 1 << 3
STATUS_CORE_RESET = 1 << 8
STATUS_BIST_FAIL_ANY = 1 << 9
STATUS_TEMPLATE_VALID = 1 << 10

MACROS = 27


def increment(size, weight_bits):
    """INC_X or INC_Y for a tile size: ceil(2^(W+10) / size)."""
    return -(-(1 << (weight_bits + 10)) // size)


def settings_layout(weight_bits):
    """Address to (field mask, reset value) for every register of the settings image."""
    weight_mask = (1 << weight_bits) - 1
    layout = {
        TILE_SIZE: (0x03FF03FF, 480 | (480 << 16)),
        INC_X: ((1 << (weight_bits + 10)) - 1, increment(480, weight_bits)),
        INC_Y: ((1 << (weight_bits + 10)) - 1, increment(480, weight_bits)),
        CLIP_LIMIT: (0xFFFF, 0xFFFF),
        GRAIN_APPLY: (0x1, 0),
        LUMA_CLIP: (0x03FF03FF, 1023 << 16),
        CHROMA_CLIP: (0x03FF03FF, 1023 << 16),
        RATIO: (0x0FFF03FF, 16 | (0x400 << 16)),
        RANGE_FLOOR: (weight_mask, 1),
        SCALE_SHIFT: (0x3, 0),
        GRAIN_SEED: (0xFFFF, 0),
        GRAIN_PARAM: (0x333, 0),
    }
    for index in range(16):
        layout[RANGE_WEIGHT + 4 * index] = (weight_mask, weight_mask)
    for index in range(17):
        layout[SCALE_POINT + 4 * index] = (0xFF, 0)
    for index in range(24):
        layout[AR_COEFF + 4 * index] = (0xFF, 0)
    return layout


def reset_image(weight_bits):
    return {address: value for address, (_, value) in settings_layout(weight_bits).items()}


def signed8(value):
    return value - 256 if value & 0x80 else value


def signed12(value):
    value &= 0xFFF
    return value - 4096 if value & 0x800 else value


def frame_settings(image):
    """Settings that the top and the lanes take from an image at sof."""
    tile_size = image[TILE_SIZE]
    luma_clip = image[LUMA_CLIP]
    chroma_clip = image[CHROMA_CLIP]
    ratio = image[RATIO]
    return {
        "tile_w": tile_size & 0x3FF,
        "tile_h": (tile_size >> 16) & 0x3FF,
        "inc_x": image[INC_X],
        "inc_y": image[INC_Y],
        "clip_limit": image[CLIP_LIMIT],
        "grain_apply": image[GRAIN_APPLY] & 1,
        "range_weight": [image[RANGE_WEIGHT + 4 * index] for index in range(16)],
        "range_floor": image[RANGE_FLOOR],
        "scale_point": [image[SCALE_POINT + 4 * index] for index in range(17)],
        "scale_shift": image[SCALE_SHIFT] & 3,
        "luma_clip_lo": luma_clip & 0x3FF,
        "luma_clip_hi": (luma_clip >> 16) & 0x3FF,
        "chroma_clip_lo": chroma_clip & 0x3FF,
        "chroma_clip_hi": (chroma_clip >> 16) & 0x3FF,
        "ratio_floor": ratio & 0x3FF,
        "ratio_max": (ratio >> 16) & 0xFFF,
    }


def grain_command(image):
    """What the generator copies when a grain command is taken."""
    parameters = image[GRAIN_PARAM]
    return {
        "seed": image[GRAIN_SEED],
        "lag": parameters & 3,
        "ar_shift_field": (parameters >> 4) & 3,
        "scale_shift": (parameters >> 8) & 3,
        "coefficients": [signed8(image[AR_COEFF + 4 * index]) for index in range(24)],
    }


def lane_bank_macro(lane, bank):
    """BIST_FAIL bit of bank 2 * row_parity + column_parity of a lane."""
    return 11 + 4 * lane + bank
