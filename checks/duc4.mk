# Project checks of duc4 on the flat layout
