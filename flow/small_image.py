# ============================================================================
# small_image.py : layout picture scaled down for the README
# ============================================================================
# Run by KLayout (klayout -zz -rd source=PNG -rd target=PNG -r small_image.py)
import pya

WIDTH = 700

image = pya.QImage(source)
height = round(image.height() * WIDTH / image.width())
small = image.scaled(WIDTH, height, pya.Qt.IgnoreAspectRatio, pya.Qt.SmoothTransformation)
if not small.save(target):
    raise RuntimeError(f"cannot write {target}")
