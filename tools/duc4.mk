# Synthesis and layout of duc4
