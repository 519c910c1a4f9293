# Synthesis and layout of the hardened lane
