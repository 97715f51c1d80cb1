from .band import band_flow, band_run
from .top import top_flow, top_run
