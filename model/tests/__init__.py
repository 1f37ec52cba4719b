"""Reference model self-tests"""
