# ============================================================================
# kcf_scene.py : synthetic scenes and window cutting
# ============================================================================

import numpy as np

SCENE_SIZE = 640
TARGET_SIZE = 40


def smooth_noise(rng, size, scale):
    # Gaussian low-pass of white noise, normalized to unit deviation
    noise = rng.standard_normal((size, size))
    frequency = np.fft.fftfreq(size)
    gain = np.exp(-0.5 * (np.add.outer(frequency ** 2, frequency ** 2)) * (size / scale) ** 2 * 4)
    field = np.real(np.fft.ifft2(np.fft.fft2(noise) * gain))
    return field / field.std()


def make_background(rng, size=SCENE_SIZE):
    # Muted green and brown texture with soft structure at several scales
    coarse = smooth_noise(rng, size, 60)
    fine = smooth_noise(rng, size, 12)
    base = np.stack([96 + 20 * coarse + 10 * fine,
                     110 + 24 * coarse + 12 * fine,
                     80 + 16 * coarse + 8 * fine], axis=-1)
    return np.clip(np.round(base), 0, 255).astype(np.int64)


def make_target(rng, size=TARGET_SIZE):
    # Red and blue blocks with a diagonal stripe, clearly unlike the background
    rows, columns = np.mgrid[0:size, 0:size]
    stripe = ((rows + columns) // 6) % 2
    blocks = ((rows // 10) + (columns // 10)) % 2
    speckle = rng.integers(-12, 13, (size, size))
    red = np.where(blocks == 1, 220, 60) + 20 * stripe + speckle
    green = 40 + 30 * stripe + speckle
    blue = np.where(blocks == 1, 50, 210) + speckle
    return np.clip(np.stack([red, green, blue], axis=-1), 0, 255).astype(np.int64)


def render(background, target, x, y):
    # Target centred at pixel (x, y) of the scene
    image = background.copy()
    size = target.shape[0]
    left = int(x) - size // 2
    top = int(y) - size // 2
    image[top:top + size, left:left + size] = target
    return image


def cut_window(image, x, y):
    # 130 x 130 pixels, rows and columns -1 .. 128 of a window centred at (x, y)
    left = int(x) - 64 - 1
    top = int(y) - 64 - 1
    return image[top:top + 130, left:left + 130]
