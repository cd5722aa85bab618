173e53710cd09e078be5f802ec1e14bbf3afcec09424a54725a9827dbb3a7df7  6_final.def
