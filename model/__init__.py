from .gf import FIELD, POLYNOMIAL, Field, apply_matrix
from .code import (BuildResult, CoefficientMemory, cauchy_matrix, check_geometry, combine, delta_update, encode,
                   encode_slot, pack_word, rebuild, unpack_word)
from .stream import (BLOCK_ID, DELTA_UPDATE, ENCODE, INVALID_OPERATION, REBUILD, Beat, EngineCounters, Group, group_beats,
                     groups_from_beats, ingest_beats, output_stream)
